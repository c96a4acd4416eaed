// APB3 register block and the pclk side of the configuration and status crossings.
// An apply copies the configuration registers into a holding register and raises a
// four-phase request. The holding register is loaded only while no request is open and
// is not reset, so the core always samples a stable value. Status events arrive from the
// core by a second four-phase exchange and set the sticky STATUS bits.

module gob_apb_regs (
  input             pclk,
  input             reset,
  input             test_enable,

  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output            apb_pready,
  output            apb_pslverr,

  output reg        apply_request,
  output reg [31:0] hold_group_enable,
  output reg [1:0]  hold_output_shift,
  input             apply_acknowledge,

  input             status_request,
  input      [4:0]  status_flags,
  output reg        status_acknowledge
);

  localparam CONTROL      = 10'h000;
  localparam GROUP_ENABLE = 10'h001;
  localparam OUTPUT_SHIFT = 10'h002;
  localparam STATUS       = 10'h003;

  // synchronizers
  wire apply_acknowledge_sync;
  wire status_request_sync;

  gob_sync #(.WIDTH(2)) u_sync (
    .clk (pclk),
    .d   ({apply_acknowledge, status_request}),
    .q   ({apply_acknowledge_sync, status_request_sync})
  );

  // decode
  wire [9:0] word = apb_paddr[11:2];
  wire access = apb_psel & apb_penable & ~reset;
  wire known = (word == CONTROL) | (word == GROUP_ENABLE) | (word == OUTPUT_SHIFT) | (word == STATUS);
  wire write = access & apb_pwrite & known;
  wire busy = apply_request | apply_acknowledge_sync;
  wire apply = write & (word == CONTROL) & apb_pwdata[0];
  wire refused = apply & busy;

  // Transfers stall while the block is in reset, so none completes into it.
  assign apb_pready = ~reset;
  assign apb_pslverr = access & (~known | refused);

  // configuration registers
  reg  [31:0] group_enable;
  reg  [1:0]  output_shift;
  wire        group_enable_write = write & (word == GROUP_ENABLE);
  wire        output_shift_write = write & (word == OUTPUT_SHIFT);
  wire        group_enable_clk;

  // The gate enables come straight from the APB decode, which has most of the
  // 10 ns period to settle.
  gob_clock_gate u_group_enable_gate (
    .clk         (pclk),
    .enable      (group_enable_write),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (group_enable_clk)
  );

  always @(posedge group_enable_clk) begin
    if (reset) begin
      group_enable <= 32'd0;
    end else begin
      group_enable <= apb_pwdata;
    end
  end

  always @(posedge pclk) begin
    if (reset) begin
      output_shift <= 2'd0;
    end else if (output_shift_write) begin
      output_shift <= apb_pwdata[1:0];
    end
  end

  // holding register, kept through reset
  wire load = apply & ~busy;
  wire hold_clk;

  gob_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (load),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_group_enable <= group_enable;
    hold_output_shift <= output_shift;
  end

  // apply request
  always @(posedge pclk) begin
    if (reset) begin
      apply_request <= 1'b0;
    end else if (load) begin
      apply_request <= 1'b1;
    end else if (apply_acknowledge_sync) begin
      apply_request <= 1'b0;
    end
  end

  // status exchange
  wire capture = status_request_sync & ~status_acknowledge;

  always @(posedge pclk) begin
    if (reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  // An arriving flag wins over a clear of the same bit in the same cycle.
  reg  [4:0] sticky;
  wire       status_write = write & (word == STATUS);
  wire [4:0] cleared = status_write ? apb_pwdata[12:8] : 5'd0;
  wire [4:0] arriving = capture ? status_flags : 5'd0;

  always @(posedge pclk) begin
    if (reset) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~cleared) | arriving;
    end
  end

  // read data
  always @(*) begin
    apb_prdata = 32'd0;
    if (access & ~apb_pwrite) begin
      case (word)
        GROUP_ENABLE: apb_prdata = group_enable;
        OUTPUT_SHIFT: apb_prdata = {30'd0, output_shift};
        STATUS:       apb_prdata = {19'd0, sticky, 7'd0, busy};
        default:      apb_prdata = 32'd0;
      endcase
    end
  end

endmodule
