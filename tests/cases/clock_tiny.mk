export DESIGN_NAME = clock_tiny
export DESIGN_NICKNAME = clock_tiny
export PLATFORM = asap7

export VERILOG_FILES = $(ETU_ROOT)/tests/cases/clock_tiny.v
export SDC_FILE = $(ETU_ROOT)/tests/cases/clock_tiny.sdc

export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.5

# A wide hold margin makes the resizer insert hold buffers even in a block
# this small, so that their names can be checked.
export HOLD_SLACK_MARGIN = 25
export SKIP_LAST_GASP = 1
