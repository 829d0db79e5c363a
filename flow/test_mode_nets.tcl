# Free test_mode for the slew repair
# Case analysis holds test_mode constant in func, so its nets carry no slew and the repair passes them by, while sign-off checks their slew. The caller sets the case again after repair_design.
unset_case_analysis [lzd_register_output {u_tap.test_mode*}]
