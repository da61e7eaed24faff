# Written by scripts/outline.py from the synthesized netlist and the memories' LEFs; do not edit.
export DIE_AREA = 0 0 377.028 128.520
export CORE_AREA = 2.052 2.160 374.976 126.360
export WEST_BLOCK_WIDTH = 34.0
export EGRESS_BLOCK_WIDTH = 21.5
export CHANNEL_LIST = 5.0
export CHANNEL_GRID = 8.0
export CHANNEL_DELAY = 7.5
export CHANNEL_PREFIX = 9.0
