# Veranda-LZD constraints, scan capture mode

set lzd_mode scan_capture
source [file join [file dirname [info script]] lzd_common.sdc]
