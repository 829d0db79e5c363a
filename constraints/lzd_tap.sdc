# Veranda-LZD constraints, tap mode

set lzd_mode tap
source [file join [file dirname [info script]] lzd_common.sdc]
