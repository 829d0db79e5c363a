# Veranda-LZD constraints, func mode

set lzd_mode func
source [file join [file dirname [info script]] lzd_common.sdc]
