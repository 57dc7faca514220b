// Shared types of the lane

package mip_pkg;

  // A candidate's generation is the number of its job, counted over accepted jobs. At most one job is accepted
  // a cycle and no candidate stays in flight for more than about 160 cycles (W = 2), so 8 bits never wrap inside
  // that window, even when aborts free and refill one slot every few cycles.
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

  // Residual path timetable, for sizing what holds candidates in flight (doc/units.rst). A candidate takes a
  // block of 64 / W cycles in each pass and a line of 8 / W cycles in each DCT core and line assembly. W = 8
  // leaves out four registers that W < 8 keeps: the forward row register, the coefficient output, the
  // inverse row register and the residual register.
  function automatic int line_registers(input int width);
    return width < 8 ? 1 : 0;
  endfunction

  // From a candidate's first level group to its decision
  function automatic int hold_cycles(input int width);
    return 2 * (64 / width) + 2 * (8 / width) + 15 + 2 * line_registers(width);
  endfunction

  // From the matrix unit's block to the start of its reconstruction
  function automatic int prediction_cycles(input int width);
    return 2 * (64 / width) + 4 * (8 / width) + 19 + 4 * line_registers(width);
  endfunction

  // From a rate product to the first SSE group of its candidate, at most
  function automatic int rate_cycles(input int width);
    return (64 / width) + 2 * (8 / width) + 12 + 2 * line_registers(width);
  endfunction

  // Candidate store buffers: one kept for each of the four slots, and one for each candidate that can be
  // between its first level group and its decision. A buffer given back at a decision is free a cycle later.
  function automatic int store_buffers(input int width);
    return 4 + hold_cycles(width) / (64 / width) + 1;
  endfunction

endpackage
