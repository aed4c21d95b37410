// Configuration master

module mr_config_master
  import match_resolve_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Core request from the APB slave
  input  logic                                request,
  input  logic                                request_write,
  input  logic [3:0]                          request_region,
  input  logic [CFG_ADDR_BITS-1:0]            request_word,
  input  logic [CFG_DATA_BITS-1:0]            request_write_data,
  output logic                                acknowledge,
  output logic                                response_error,
  output logic [CFG_DATA_BITS-1:0]            response_read_data,

  // Spine registers
  output logic                                spine_access,
  input  logic                                spine_error,
  input  logic [CFG_DATA_BITS-1:0]            spine_read_data,

  // Group configuration buses
  output logic [NUM_GROUPS-1:0]               cfg_req,
  output logic [NUM_GROUPS-1:0]               cfg_write,
  output logic [NUM_GROUPS*CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [NUM_GROUPS*CFG_DATA_BITS-1:0] cfg_wdata,
  input  logic [NUM_GROUPS-1:0]               cfg_ack,
  input  logic [NUM_GROUPS-1:0]               cfg_err,
  input  logic [NUM_GROUPS*CFG_DATA_BITS-1:0] cfg_rdata
);

  logic                     request_seen;
  logic                     armed_q;
  logic                     waiting_q;
  logic                     acknowledge_q;
  logic                     start;
  logic                     stale;
  logic [NUM_GROUPS-1:0]    group_select;
  logic                     group_done;
  logic                     respond;
  logic                     response_clk;
  logic [CFG_DATA_BITS-1:0] group_read_data;

  // Synchronize the request
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Accept a request only after the request has been seen low since reset.
  // A request already high at reset exit is answered with an error and not performed.
  assign start = armed_q & request_seen & !waiting_q & !acknowledge_q;
  assign stale = !armed_q & request_seen & !acknowledge_q;

  // Decode the region
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_select
    assign group_select[group] = request_region == 4'(group + 1);
  end

  assign spine_access = start & !(|group_select);

  // Track the handshake
  assign group_done = waiting_q & (|cfg_ack);
  assign respond = spine_access | group_done | stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      waiting_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      armed_q <= armed_q | !request_seen;

      if (start & (|group_select)) begin
        waiting_q <= 1'b1;
      end else if (|cfg_ack) begin
        waiting_q <= 1'b0;
      end

      if (respond) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign acknowledge = acknowledge_q;

  // Capture the response, held until the next request
  always_comb begin
    group_read_data = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_read_data |= cfg_rdata[group*CFG_DATA_BITS +: CFG_DATA_BITS];
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= stale | (spine_access & spine_error) | (group_done & (|(cfg_ack & cfg_err)));
    response_read_data <= spine_access ? spine_read_data : group_read_data;
  end

  // Issue a request to one group
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    logic                     issue;
    logic                     issue_clk;
    logic                     request_q;
    logic                     write_q;
    logic [CFG_ADDR_BITS-1:0] word_q;
    logic [CFG_DATA_BITS-1:0] write_data_q;

    assign issue = start & group_select[group];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_q <= 1'b0;
      end else begin
        request_q <= issue;
      end
    end

    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (issue),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      write_q <= request_write;
      word_q <= request_word;
      write_data_q <= request_write_data;
    end

    assign cfg_req[group] = request_q;
    assign cfg_write[group] = write_q;
    assign cfg_addr[group*CFG_ADDR_BITS +: CFG_ADDR_BITS] = word_q;
    assign cfg_wdata[group*CFG_DATA_BITS +: CFG_DATA_BITS] = write_data_q;
  end

endmodule
