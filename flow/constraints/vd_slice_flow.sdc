# Detector slice, flow constraints
source $::env(VD_CONSTRAINTS)/vd_slice_func.sdc

# Free scan_en, so that placement and repair time the shift paths too. They are timed
# at the functional period, which is stricter than the 40 ns of mode shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge 0.0 [get_ports scan_en]
