// Directory slice: two set-interleaved bank pipelines and the in-flight tracker.
module hwc_slice
  import hwc_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,        // synchronous, from the top's reset synchronizer

  // FRONT-END OPERATIONS, SOUTH EDGE
  input  logic [BANKS-1:0]          fe_op_valid,
  input  logic [BANKS-1:0]          fe_op_lookup,      // 1 lookup, 0 allocation
  input  logic [BANKS*SET_BITS-1:0] fe_op_set,
  input  logic [BANKS*TAG_BITS-1:0] fe_op_tag,
  input  logic [BANKS*11-1:0]       fe_op_context,     // {unit, offset}, returned with the result
  output logic [BANKS-1:0]          fe_result_valid,
  output logic [BANKS*2-1:0]        fe_result_status,  // DIR_*
  output logic [BANKS*WAY_BITS-1:0] fe_result_way,

  // INTERNAL OPERATIONS, NORTH EDGE
  input  logic [BANKS-1:0]          int_op_valid,
  input  logic [BANKS*2-1:0]        int_op_kind,       // INT_FETCH, INT_CREDIT, INT_RELEASE
  input  logic [BANKS*SET_BITS-1:0] int_op_set,
  input  logic [BANKS*WAY_BITS-1:0] int_op_way,
  output logic [BANKS-1:0]          int_result_valid,
  output logic [BANKS*2-1:0]        int_result_kind,
  output logic [BANKS*2-1:0]        int_result_status, // INT_DONE_*, INT_NOT_FOUND
  output logic [BANKS*SET_BITS-1:0] int_result_set,
  output logic [BANKS*WAY_BITS-1:0] int_result_way,

  // ALLOCATION RESULTS AND DROPS, NORTH EDGE
  output logic [BANKS-1:0]          alloc_done_valid,  // an allocation was placed
  output logic [BANKS*SET_BITS-1:0] alloc_done_set,
  output logic [BANKS*WAY_BITS-1:0] alloc_done_way,
  output logic [BANKS*11-1:0]       alloc_done_context,
  output logic [BANKS-1:0]          drop_valid,        // an allocation marked an in-flight entry
  output logic [BANKS*SET_BITS-1:0] drop_set,
  output logic [BANKS*WAY_BITS-1:0] drop_way,

  output logic                      init_done,         // directory cleared after reset

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
