// Boreray-ATTN build parameters

// Lane width, set per build with +define+ATTN_LANE_WIDTH=4, 8 or 16
`ifndef ATTN_LANE_WIDTH
`define ATTN_LANE_WIDTH 8
`endif

// Cycles from a block's last key beat to its first value beat at the lane input
`ifndef ATTN_VALUE_OFFSET
`define ATTN_VALUE_OFFSET 16
`endif

// Scan chains
`define ATTN_LANE_SCAN_CHAINS 7
`define ATTN_SCAN_CHAINS 64
