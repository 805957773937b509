# SCAN ENABLE TREE
# repair_design leaves a net under case analysis alone, so scan_en is released while its fanout is
# buffered, and then held low again as in functional mode.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR BEFORE THE TREE
# Sizing, pin swaps and cloning only, with the flow's setup margin. Rebuffering at this stage strung
# chains of forty and more buffers onto critical paths, which legalization then made worse.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffering -verbose

# New buffers join the supply nets
global_connect
