# Veranda-LZD constraints, bist mode

set lzd_mode bist
source [file join [file dirname [info script]] lzd_common.sdc]
