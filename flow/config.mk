DESIGN = rockfish_pce
PLATFORM = asap7

# OUTLINE
# 40 + 9 x 27 + 50 um long and 22 + 33.6 + 22 um high with margins, until it is fixed at RTL freeze so that
# the scan netlist and the macros fill 46% of the core. The floorplan check holds a frozen outline to that.
DIE_WIDTH = 333
DIE_HEIGHT = 82
OUTLINE_FROZEN = no

# SIZING
# Empty keeps the RTL's own NUM_WCE.
NUM_WCE =

# RUNS
THREADS = 8
FUNC_SDC = constraints/$(DESIGN)_func.sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
