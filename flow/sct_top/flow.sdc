# Implementation constraints for sct_top: the functional mode with scan_en free
source $::env(SCT_FUNC_SDC)

# The flow leaves scan_en free so that the shift paths get hold repair in the
# same run and the clock gates pass the clock. scan_en is static during
# shift and capture, so it gets no budget of its own.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
