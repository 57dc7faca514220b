// Control port of the lane.
// The cfg_clk side captures the port, forwards one request at a time to the core through a four-phase link and
// returns the core's read data on cfg_ack. The core side samples the held access once the request arrives,
// performs it, or refuses it when it needs an idle lane and a job is held, and holds its read data and acknowledge
// until the request falls. A configuration reset cancels an access that the core hasn't performed yet.

module control_port #(
  // STORE window of 2^STORE_ADDRESS_BITS words from 0x800
  parameter int STORE_ADDRESS_BITS = 9
) (
  // cfg_clk side
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,
  input  logic cfg_reset_core,
  output logic clock_enable,

  // registers
  output logic ctrl_enable,
  output logic [2:0] ctrl_lane,
  output logic [15:0] lambda,
  output logic [127:0] rate_table,
  input  logic jobs_held,
  input  logic [6:0] status_set,
  input  logic [127:0] slot_result,

  // weight memories
  output logic weight_access,
  output logic weight_write,
  output logic weight_lane,
  output logic [6:0] weight_address,
  output logic [63:0] weight_write_data,
  input  logic [63:0] weight_read_data0,
  input  logic [63:0] weight_read_data1,

  // candidate store
  output logic store_read_valid,
  output logic [STORE_ADDRESS_BITS-1:0] store_read_address,
  input  logic store_read_done,
  input  logic [31:0] store_read_data
);

  // cfg port flops
  logic request_captured;
  logic write_captured;
  logic [11:0] address_captured;
  logic [31:0] data_captured;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      request_captured <= 1'b0;
    else
      request_captured <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    write_captured <= cfg_we;
    address_captured <= cfg_addr;
    data_captured <= cfg_wdata;
  end

  // link to the core
  logic link_request;
  logic link_ack;
  logic link_stale;
  logic request_seen;
  logic request_stale;
  logic core_ack;
  logic [31:0] read_data;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (link_request),
    .data_out (request_seen)
  );

  sync_cell u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (core_ack),
    .data_out (link_ack)
  );

  sync_cell u_stale_sync (
    .clk      (cfg_clk),
    .data_in  (request_stale),
    .data_out (link_stale)
  );

  // A new request is forwarded only while the core's acknowledge reads low, so that an acknowledge left over
  // from before a configuration reset can't answer it.
  // A forwarded request is withdrawn while the core reads it as stale after a reset. It goes up again only
  // while cfg_ack is low, so an access that was acknowledged is never repeated.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      link_request <= 1'b0;
    else if (link_request)
      link_request <= ~link_ack & ~link_stale;
    else
      link_request <= request_captured & ~cfg_ack & ~link_ack & ~link_stale;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      cfg_ack <= 1'b0;
    else if (link_request && link_ack)
      cfg_ack <= 1'b1;
    else if (!request_captured)
      cfg_ack <= 1'b0;
  end

  // The core holds read_data stable while its acknowledge is high.
  always_ff @(posedge cfg_clk) begin
    if (link_request && link_ack)
      cfg_rdata <= read_data;
  end

  // core side access
  // The access is sampled in one cycle and decoded into registers in the next,
  // and the SRAM strobes leave from flops a cycle after the access is ready.
  // The handshake is far slower than these two cycles.
  logic access_reset;
  logic decode;
  logic pending;
  logic weight_go;
  logic weight_reading;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic start;

  assign access_reset = rst | cfg_reset_core;
  assign start = request_seen & ~core_ack & ~decode & ~pending & ~request_stale;

  // A request that is high at the end of a core or configuration reset may be one that was cancelled or
  // already performed, and its held access may have changed since. We take no request until it has been seen
  // low, and the cfg_clk side withdraws its request while request_stale reads high.
  always_ff @(posedge clk) begin
    if (access_reset)
      request_stale <= request_seen;
    else if (!request_seen)
      request_stale <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      access_write <= write_captured;
      access_address <= address_captured;
      access_data <= data_captured;
    end
  end

  // address decode
  logic is_weight;
  logic is_ctrl;
  logic is_status;
  logic is_lambda;
  logic is_rate;
  logic is_slot;
  logic needs_idle;
  logic weight_operation;
  logic store_operation;
  logic weight_high;
  logic [15:0] rate_select;
  logic [3:0] rate_index;
  logic [1:0] slot_index;

  always_ff @(posedge gated_clk) begin
    if (decode) begin
      is_weight <= access_address[11:9] == 3'b000;
      is_ctrl <= access_address == 12'h200;
      is_status <= access_address == 12'h201;
      is_lambda <= access_address == 12'h202;
      is_rate <= access_address[11:4] == 8'h21;
      is_slot <= access_address[11:2] == 10'h088;
      needs_idle <= access_address[11:9] == 3'b000
                  | (access_write & (access_address == 12'h202 | access_address[11:4] == 8'h21));
      weight_operation <= access_address[11:9] == 3'b000 & (~access_write | access_address[0]);
      store_operation <= access_address[11:STORE_ADDRESS_BITS] == (12 - STORE_ADDRESS_BITS)'(12'h800 >> STORE_ADDRESS_BITS)
                         & ~access_write;
      weight_high <= access_address[0];
      weight_lane <= access_address[8];
      weight_address <= access_address[7:1];
      store_read_address <= access_address[STORE_ADDRESS_BITS-1:0];
      rate_select <= 16'd1 << access_address[3:0];
      rate_index <= access_address[3:0];
      slot_index <= access_address[1:0];
    end
  end

  // perform or refuse
  logic ready;
  logic refuse;
  logic perform;
  logic finish;
  logic perform_write;

  assign ready = pending & ~weight_go & ~weight_reading & ~store_read_valid;
  assign refuse = ready & needs_idle & jobs_held;
  assign perform = ready & ~refuse;
  assign weight_access = weight_go;
  assign weight_write = access_write;
  assign perform_write = perform & access_write;
  assign finish = (ready & (refuse | (~weight_operation & ~store_operation))) | (weight_go & access_write)
                | weight_reading | (store_read_valid & store_read_done);

  always_ff @(posedge clk) begin
    if (access_reset) begin
      decode <= 1'b0;
      pending <= 1'b0;
      weight_go <= 1'b0;
      weight_reading <= 1'b0;
      store_read_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      decode <= start;
      if (decode)
        pending <= 1'b1;
      else if (finish)
        pending <= 1'b0;
      weight_go <= perform & weight_operation;
      weight_reading <= weight_go & ~access_write;
      if (perform && store_operation)
        store_read_valid <= 1'b1;
      else if (store_read_done)
        store_read_valid <= 1'b0;
      if (finish)
        core_ack <= 1'b1;
      else if (!request_seen)
        core_ack <= 1'b0;
    end
  end

  // register file
  logic [7:0] status;
  logic [15:0][7:0] rate;
  logic [31:0] weight_staging;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_lane <= 3'd0;
      lambda <= 16'd0;
      for (int i = 0; i < 16; i++)
        rate[i] <= 8'd0;
    end else if (perform_write) begin
      if (is_ctrl) begin
        ctrl_enable <= access_data[0];
        ctrl_lane <= access_data[6:4];
      end
      if (is_lambda)
        lambda <= access_data[15:0];
      for (int i = 0; i < 16; i++)
        if (is_rate && rate_select[i])
          rate[i] <= access_data[7:0];
    end
  end

  // A set pulse in the cycle of a clearing write wins.
  always_ff @(posedge clk) begin
    if (rst)
      status <= 8'd0;
    else if (perform_write && is_status)
      status <= (status & ~access_data[7:0]) | {refuse, status_set};
    else
      status <= status | {refuse, status_set};
  end

  always_ff @(posedge gated_clk) begin
    if (perform_write && is_weight && !weight_high)
      weight_staging <= access_data;
  end

  assign weight_write_data = {8'd0, access_data[23:0], weight_staging};

  always_comb begin
    for (int i = 0; i < 16; i++)
      rate_table[8*i +: 8] = rate[i];
  end

  // read data
  logic [31:0] register_value;
  logic [63:0] weight_word;

  always_comb begin
    register_value = 32'd0;
    if (is_ctrl)
      register_value = {25'd0, ctrl_lane, 3'd0, ctrl_enable};
    if (is_status)
      register_value = {23'd0, jobs_held, status};
    if (is_lambda)
      register_value = {16'd0, lambda};
    if (is_rate)
      register_value = {24'd0, rate[rate_index]};
    if (is_slot)
      register_value = slot_result[32*slot_index +: 32];
  end

  assign weight_word = weight_lane ? weight_read_data1 : weight_read_data0;

  always_ff @(posedge gated_clk) begin
    if (weight_reading)
      read_data <= weight_high ? weight_word[63:32] : weight_word[31:0];
    else if (store_read_valid && store_read_done)
      read_data <= store_read_data;
    else if (finish)
      read_data <= register_value;
  end

  assign clock_enable = request_seen | decode | pending | weight_go | weight_reading;

endmodule
