// Clock domain crossings

module pcl_cdc_handshake (
  // fabric side
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic fabric_pending,
  input  logic fabric_cancel,
  output logic fabric_complete,
  output logic fabric_core_down,

  // core side
  input  logic core_clk,
  input  logic core_rst_pin_n,
  output logic core_rst_n,
  input  logic core_initialising,
  output logic core_fabric_up,
  output logic core_request,
  input  logic core_take,
  input  logic core_done
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_up_sync;
  logic initialising_sync;

  // Synchronise the core reset pin for the core's own synchronous reset
  pcl_sync u_core_reset_sync (
    .clk(core_clk),
    .d  (core_rst_pin_n),
    .q  (core_rst_n)
  );

  // Register the fabric reset before it crosses, so that the crossing starts at a flop and not at
  // the port, whose input budget would use up the bound on the crossing.
  logic fabric_up;

  always_ff @(posedge fabric_clk) begin
    fabric_up <= fabric_rst_n;
  end

  // Bring the fabric reset, the request and the core state across
  pcl_sync u_fabric_reset_sync (
    .clk(core_clk),
    .d  (fabric_up),
    .q  (core_fabric_up)
  );

  pcl_sync u_request_sync (
    .clk(core_clk),
    .d  (request),
    .q  (request_sync)
  );

  pcl_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  pcl_sync u_core_up_sync (
    .clk(fabric_clk),
    .d  (core_rst_pin_n),
    .q  (core_up_sync)
  );

  pcl_sync u_initialising_sync (
    .clk(fabric_clk),
    .d  (core_initialising),
    .q  (initialising_sync)
  );

  assign fabric_core_down = ~core_up_sync | initialising_sync;

  // Raise the request only once the acknowledge of the previous command has fallen, which also keeps
  // a stale acknowledge from before a fabric reset from being taken as the answer to a new command.
  assign fabric_complete = request & acknowledge_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (fabric_cancel | fabric_complete) begin
      request <= 1'b0;
    end else if (fabric_pending & ~acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // Acknowledge a command only if its request stayed up from capture to completion. A request that
  // fell meanwhile was withdrawn by a fabric reset, and a request seen again is a new command.
  logic request_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_held <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (core_take) begin
        request_held <= 1'b1;
      end else if (core_done | ~request_sync) begin
        request_held <= 1'b0;
      end
      if (core_done & request_held & request_sync) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign core_request = request_sync & ~acknowledge;

endmodule
