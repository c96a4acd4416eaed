// Beam power accumulation for the eight group slots, in four read-add-write banks.
// Each word holds two 32-bit saturating sums, and a kx value fills one word in every
// bank, so at 16 lanes the two kx of a group go to the banks in consecutive cycles.
// A word is read when the power arrives, added two cycles later and written in the
// fourth cycle, well before the same word returns with the next subcarrier. The
// sorter reads through the same ports in cycles when no accumulator read is issued.

module gob_accumulator #(
  parameter LANES = 16
) (
  input                  clk,
  input                  reset,
  input                  test_enable,

  input                  acc_valid,
  input  [15:0]          acc_tag,
  input  [LANES*17-1:0]  acc_power,

  output reg             group_done,
  output reg [2:0]       group_done_slot,

  input                  sort_rd_req,
  input  [5:0]           sort_rd_addr,
  output                 sort_rd_grant,
  output reg             sort_rd_valid,
  output [255:0]         sort_rd_data
);

  localparam HALVES = LANES / 8;

  // input fields
  wire [2:0] input_slot  = acc_tag[7:5];
  wire       input_first = acc_tag[8];
  wire       input_last  = acc_tag[9];
  wire [2:0] input_kx    = (HALVES == 2) ? {1'b0, acc_tag[2:1]} : acc_tag[3:1];
  wire       input_last_word = input_last & (HALVES == 1) & (acc_tag[3:1] == 3'd7);

  // second half of a 16-lane beat, issued one cycle later
  wire         hold_valid;
  wire         hold_first;
  wire         hold_last_word;
  wire [5:0]   hold_address;
  wire [135:0] hold_power;

  generate
    if (HALVES == 2) begin : g_hold
      reg valid_q;

      always @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= acc_valid;
        end
      end

      wire hold_clk;

      gob_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (acc_valid),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
      );

      reg         first_q;
      reg         last_word_q;
      reg [5:0]   address_q;
      reg [135:0] power_q;

      always @(posedge hold_clk) begin
        first_q <= input_first;
        last_word_q <= input_last & (acc_tag[2:1] == 2'd3);
        address_q <= {input_slot, 1'b1, acc_tag[2:1]};
        power_q <= acc_power[LANES*17-1:136];
      end

      assign hold_valid = valid_q;
      assign hold_first = first_q;
      assign hold_last_word = last_word_q;
      assign hold_address = address_q;
      assign hold_power = power_q;
    end else begin : g_no_hold
      assign hold_valid = 1'b0;
      assign hold_first = 1'b0;
      assign hold_last_word = 1'b0;
      assign hold_address = 6'd0;
      assign hold_power = 136'd0;
    end
  endgenerate

  // read issue
  wire         issue_valid = acc_valid | hold_valid;
  wire         issue_first = hold_valid ? hold_first : input_first;
  wire         issue_last_word = hold_valid ? hold_last_word : input_last_word;
  wire [5:0]   issue_address = hold_valid ? hold_address : {input_slot, input_kx};
  wire [135:0] issue_power = hold_valid ? hold_power : acc_power[135:0];

  assign sort_rd_grant = ~issue_valid;

  wire         read_enable = issue_valid ? ~issue_first : sort_rd_req;
  wire [5:0]   read_address = issue_valid ? issue_address : sort_rd_addr;

  // read data stage
  reg         data_valid;
  reg         sort_issued;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      sort_issued <= 1'b0;
      sort_rd_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      sort_issued <= ~issue_valid & sort_rd_req;
      sort_rd_valid <= sort_issued;
    end
  end

  wire data_clk;

  gob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  reg         data_first;
  reg         data_last_word;
  reg  [5:0]  data_address;
  reg [135:0] data_power;

  always @(posedge data_clk) begin
    data_first <= issue_first;
    data_last_word <= issue_last_word;
    data_address <= issue_address;
    data_power <= issue_power;
  end

  // add stage
  reg         add_valid;

  always @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= data_valid;
    end
  end

  wire add_clk;

  gob_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (data_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (add_clk)
  );

  reg         add_first;
  reg         add_last_word;
  reg  [5:0]  add_address;
  reg [135:0] add_power;

  always @(posedge add_clk) begin
    add_first <= data_first;
    add_last_word <= data_last_word;
    add_address <= data_address;
    add_power <= data_power;
  end

  // saturating add
  wire [255:0] bank_data;
  reg  [255:0] sum;

  integer beam;
  reg [32:0] total;

  always @(*) begin
    for (beam = 0; beam < 8; beam = beam + 1) begin
      total = {1'b0, add_first ? 32'd0 : bank_data[32*beam +: 32]} + {16'd0, add_power[17*beam +: 17]};
      sum[32*beam +: 32] = total[32] ? 32'hffffffff : total[31:0];
    end
  end

  // write stage
  reg         write_valid;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  wire write_clk;

  gob_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  reg         write_last_word;
  reg  [5:0]  write_address;
  reg [255:0] write_data;

  always @(posedge write_clk) begin
    write_last_word <= add_last_word;
    write_address <= add_address;
    write_data <= sum;
  end

  // banks
  genvar m;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_bank
      gob_acc_ram u_ram (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (bank_data[64*m +: 64]),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_data[64*m +: 64])
      );
    end
  endgenerate

  assign sort_rd_data = bank_data;

  // group end, once the last write is in the banks
  always @(posedge clk) begin
    if (reset) begin
      group_done <= 1'b0;
    end else begin
      group_done <= write_valid & write_last_word;
    end
  end

  always @(posedge clk) begin
    if (write_valid & write_last_word) begin
      group_done_slot <= write_address[5:3];
    end
  end

endmodule
