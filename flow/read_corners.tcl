# Libraries at the slow and fast corners

set platform $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# timing at both corners
# The macros have one typical view, which serves both corners under the SDC's wider derate.
define_corners slow fast
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} $library_dates {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
