DESIGN = rockfish_pce
PLATFORM = asap7

# OUTLINE
# The scan netlist with NUM_WCE = 2 and the macros take 15,308 um2, so a core of 33,280 um2 holds them at 46%.
# At about four times as long as high that is 368 x 93.2 um: 60.4 + 9 x 27 + 62.6 um long and 30 + 33.6 + 30 um high.
# The floorplan check holds a frozen outline to 46%.
DIE_WIDTH = 368
DIE_HEIGHT = 93.2
OUTLINE_FROZEN = yes

# SIZING
# Empty keeps the RTL's own NUM_WCE.
NUM_WCE =

# RUNS
THREADS = 8
FUNC_SDC = constraints/$(DESIGN)_func.sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
# The layout flow repairs functional mode and scan shift in one session, from a constraint file of its own.
FLOW_SDC = constraints/$(DESIGN)_flow.sdc
