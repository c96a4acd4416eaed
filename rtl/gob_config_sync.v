// Core side of the configuration and status crossings.
// When the apply request is seen, the holding register is copied into the core copy
// and acknowledged. Error events and the core reset are collected in a pending set,
// which moves to a send register when the status exchange is idle; the request stays
// up until the APB side has acknowledged.

module gob_config_sync (
  input             clk,
  input             reset,
  input             test_enable,

  input             apply_request,
  input      [31:0] hold_group_enable,
  input      [1:0]  hold_output_shift,
  output reg        apply_acknowledge,

  output reg        status_request,
  output reg [4:0]  status_flags,
  input             status_acknowledge,

  input             event_tuser_in_symbol,
  input             event_early_tlast,
  input             event_group_overflow,
  input             event_no_tuser,

  output reg [31:0] cfg_group_enable,
  output reg [1:0]  cfg_output_shift
);

  // synchronizers
  wire apply_request_sync;
  wire status_acknowledge_sync;

  gob_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({apply_request, status_acknowledge}),
    .q   ({apply_request_sync, status_acknowledge_sync})
  );

  // apply exchange
  wire take = apply_request_sync & ~apply_acknowledge;

  always @(posedge clk) begin
    if (reset) begin
      apply_acknowledge <= 1'b0;
    end else begin
      apply_acknowledge <= apply_request_sync;
    end
  end

  wire copy_clk;

  gob_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    if (reset) begin
      cfg_group_enable <= 32'd0;
      cfg_output_shift <= 2'd0;
    end else begin
      cfg_group_enable <= hold_group_enable;
      cfg_output_shift <= hold_output_shift;
    end
  end

  // pending events, CORE_RESET first
  wire [4:0] events = {event_no_tuser, event_group_overflow, event_early_tlast, event_tuser_in_symbol, 1'b0};
  reg  [4:0] pending;

  // The APB side may still answer a request that a core reset cut short, up to about
  // three pclk periods later. We start an exchange only after its acknowledge has been
  // low for 64 cycles, so a late answer is never taken for the new request.
  reg  [5:0] quiet;
  wire       idle = ~status_request & ~status_acknowledge_sync & (quiet == 6'd63);
  wire       send = idle & (pending != 5'd0);

  always @(posedge clk) begin
    if (reset) begin
      quiet <= 6'd0;
    end else if (status_acknowledge_sync) begin
      quiet <= 6'd0;
    end else if (quiet != 6'd63) begin
      quiet <= quiet + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending <= 5'd1;
    end else if (send) begin
      pending <= events;
    end else begin
      pending <= pending | events;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      status_flags <= pending;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else if (send) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

endmodule
