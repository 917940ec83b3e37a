module bank_xbar
  import moth_pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [3:0]            release_pair,
  input  logic [7:0]            release_row,
  input  logic [1:0]            release_rbuf,

  input  logic                  fill_write,
  input  logic                  fill_aged,
  input  logic                  fill_group,
  input  logic [7:0]            fill_row,
  output logic                  fill_write_grant,

  input  logic [2*RECORD_W-1:0] rbuf_data,
  output logic [RECORD_W-1:0]   rec_data
);

  // A line (set, way) sits in group way[1], row {way[0], set}, half h of it in
  // the bank pair 2*group + h. A pair is two banks of two 64-bit macros.
  localparam int PAIRS = BANKS / 2;

  logic                  read_group [2];
  logic [PAIRS+1:0]      source;
  logic [RECORD_W-1:0]   pair_data [PAIRS];
  logic [RECORD_W-1:0]   selected [PAIRS + 2];
  logic                  source_clk;

  for (genvar g = 0; g < 2; g++) begin : g_group
    assign read_group[g] = release_pair[2 * g] | release_pair[2 * g + 1];
  end

  // A release read keeps its group and the fill write waits, unless the fill
  // has waited too long, in which case no release was let through to it.
  assign fill_write_grant = fill_write & (fill_aged | ~read_group[fill_group]);

  for (genvar p = 0; p < PAIRS; p++) begin : g_bank
    logic       write_here;
    logic [7:0] row;

    assign write_here = fill_write_grant & (fill_group == 1'(p / 2));
    assign row = release_pair[p] ? release_row : fill_row;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      sram_bank u_bank (
        .clk        (clk),
        .enable     (release_pair[p] | write_here),
        .write      (write_here),
        .address    (row),
        .write_data (rbuf_data[(p % 2) * RECORD_W + m * 64 +: 64]),
        .read_data  (pair_data[p][m * 64 +: 64])
      );
    end
  end

  // record select, in the clock after the read
  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (rst | (|release_pair) | (|release_rbuf) | (|source)),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source <= {release_rbuf, release_pair};
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_source
    assign selected[p] = {RECORD_W{source[p]}} & pair_data[p];
  end

  assign selected[PAIRS] = {RECORD_W{source[PAIRS]}} & rbuf_data[RECORD_W-1:0];
  assign selected[PAIRS + 1] = {RECORD_W{source[PAIRS + 1]}} & rbuf_data[RECORD_W +: RECORD_W];

  always_comb begin
    rec_data = '0;
    for (int i = 0; i < PAIRS + 2; i++) begin
      rec_data = rec_data | selected[i];
    end
  end

endmodule
