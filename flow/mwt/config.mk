TOP = mwt
WINDOWS = 16
NUM_CORES ?= 8

# constraints
FUNC_SDC = flow/mwt/constraints/mwt_func.sdc
SHIFT_SDC = flow/mwt/constraints/mwt_shift.sdc
FLOW_SDC ?= flow/mwt/constraints/mwt_flow.sdc

# outline: a square core at the target utilization of cells and macros, never smaller than the
# macro columns need (four 42 um banks and a 14 um gap in height; bands, pairs and channels of at
# least 20 um in width)
CORE_UTILIZATION = 52
CORE_ASPECT_RATIO = 1.0
CORE_MIN_WIDTH = 186
CORE_MIN_HEIGHT = 182
CORE_MARGIN = 2.16

# macro columns
PORT_BAND = 25
CHANNEL_SHARES = 32 35
MACRO_HALO = 2
MACRO_GAP_MIN = 14

# pins
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

# taps
TAP_DISTANCE = 25

# placement
PLACE_DENSITY = 0.62
PLACE_PAD = 1
