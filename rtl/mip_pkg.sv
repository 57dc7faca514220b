// Shared types of the lane

package mip_pkg;

  // A candidate's generation is the number of its job, counted over accepted jobs. At most one job is accepted
  // a cycle and no candidate stays in flight for more than about 100 cycles, so 8 bits never wrap inside that
  // window, even when aborts free and refill one slot every few cycles.
  localparam int GENERATION_BITS = 8;

  // Candidate descriptor, carried by every stage of the candidate pipeline
  typedef struct packed {
    logic [1:0] slot;
    logic [GENERATION_BITS-1:0] generation;
    logic [4:0] candidate;
    logic [1:0] size;
    logic [5:0] qp;
    logic       last;
  } candidate_t;

  localparam int CANDIDATE_BITS = 16 + GENERATION_BITS;

  // CU size codes
  localparam logic [1:0] SIZE_4X4 = 2'd0;
  localparam logic [1:0] SIZE_4X8 = 2'd1;
  localparam logic [1:0] SIZE_8X4 = 2'd2;
  localparam logic [1:0] SIZE_8X8 = 2'd3;

  // Stream beat kinds
  localparam logic [1:0] KIND_JOB  = 2'd0;
  localparam logic [1:0] KIND_ORIG = 2'd1;
  localparam logic [1:0] KIND_LINE = 2'd2;
  localparam logic [1:0] KIND_CTU  = 2'd3;

  function automatic logic [3:0] size_width(input logic [1:0] size);
    return (size == SIZE_8X4 || size == SIZE_8X8) ? 4'd8 : 4'd4;
  endfunction

  function automatic logic [3:0] size_height(input logic [1:0] size);
    return (size == SIZE_4X8 || size == SIZE_8X8) ? 4'd8 : 4'd4;
  endfunction

endpackage
