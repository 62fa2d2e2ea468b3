# Flow constraints

source $::env(CONSTRAINTS_DIR)/func.sdc

# Free the scan enable, so that the flow repairs hold on the shift paths too.
# Sign-off holds it by case analysis in each mode, so it gets no port delay here.
unset_case_analysis [get_ports scan_en]
