DESIGN = rockfish_pce
PLATFORM = asap7

# OUTLINE
# 40 + 9 x 27 + 50 um long and 22 + 33.6 + 22 um high with margins, until it is fixed at RTL freeze.
DIE_WIDTH = 333
DIE_HEIGHT = 82

# SIZING
# Empty keeps the RTL's own NUM_WCE.
NUM_WCE =

# RUNS
THREADS = 8
FUNC_SDC = constraints/$(DESIGN)_func.sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
