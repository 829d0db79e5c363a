# Veranda-LZD flow settings

# design and kit
export DESIGN_NAME = lzd
export PLATFORM = asap7
# The flow scripts' folder, where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 8

# synthesis
# SLVT stays below 28% of cells; the slow corner of every Vt is read.
export ASAP7_USE_VT = RVT LVT SLVT
# DFFHQx4 and DFFLQx4 have Q where their scan twins have only QN. The clock gate wrapper's ICGx1 is the only
# clock gate allowed, and synthesis is not asked to infer gates of its own.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SYNTH_EFFORT ?= 2

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_WIDTH = 1.6
# Cell area that scan, the clock tree and repair add to the synthesized netlist, as a share of it.
export AREA_ALLOWANCE = 0.10
export CORE_MARGIN = 2.16
# Core outline fixed at RTL freeze, sized from the routed layout of the frozen RTL: 12,528.2 um2 of cells, 211.3 of taps
# and 12,265.8 of macros at 52% give 48,087 um2, which at 1.6:1 is 277.38 x 173.36 um, rounded up to whole site pairs and rows.
export CORE_WIDTH = 277.452
export CORE_HEIGHT = 173.61
export HISTORY_END_MIN = 19.0
export HISTORY_CHANNEL_MIN = 14.0
export HISTORY_CHANNEL_MAX = 18.0
export HISTORY_BACK_GAP = 2.16
export SMALL_MACRO_CHANNEL = 10.8
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_DISTANCE = 25
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# power grid and bumps
export BUMP_PITCH = 50.0
export BUMP_OFFSET = 25.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PORT_BUFFER = BUFx3_ASAP7_75t_R
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
# Endpoints under this slack (ps) are listed by unit after placement.
export TIGHT_SLACK = 50

# equivalence
export EQUIV_BUDGET = 900
