# FLOW CONSTRAINTS: read by the layout flow only, never by sign-off.
# Sign-off times functional mode with rockfish_pce_func.sdc and scan shift with rockfish_pce_shift.sdc, and those
# two files are the design's constraints. The flow repairs both modes in one session, so it reads the functional
# constraints and then takes off their case analysis on scan_en: hold repair then also sees the scan links and
# the scan_en distribution, which only shift mode times at sign-off. Each stage that repairs setup holds scan_en
# low for that repair itself. The flow runs from the project's root.
source constraints/rockfish_pce_func.sdc

# MODE
# scan_en is left free, so that the shift paths are timed beside the functional ones in the flow's session.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en switches only in test, where shift mode gives it 2 ns of a 10 ns cycle, and sign-off times its setup
# there. Here its setup would count against the 937 ps functional cycle and size its tree for that, so only its
# hold stays timed in this session.
set_false_path -setup -from [get_ports scan_en]
