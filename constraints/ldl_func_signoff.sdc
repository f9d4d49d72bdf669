# Pirapora-LDL functional mode at sign-off

# Scan enable
# scan_en is low in operation, so sign-off holds it there. The flow reads the functional
# constraints without this file and leaves scan_en free, so that the shift paths between
# flops get their hold repair.
set_case_analysis 0 [get_ports scan_en]
