# Veranda-LZD constraints, scan shift mode

set lzd_mode scan_shift
source [file join [file dirname [info script]] lzd_common.sdc]
