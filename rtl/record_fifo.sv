module record_fifo
  import moth_pbc_pkg::*;
#(
  parameter int WIDTH = 275
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [RECORD_FIFO_PTR_W-1:0] write_ptr;
  logic [RECORD_FIFO_PTR_W-1:0] read_ptr;
  logic [RECORD_FIFO_PTR_W:0]   count;
  logic [WIDTH-1:0]             entry [RECORD_FIFO_DEPTH];
  logic                         pointer_clk;

  // pointers and fill level
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage, one gate per entry
  for (genvar i = 0; i < RECORD_FIFO_DEPTH; i++) begin : g_entry
    logic             write_here;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write_here = push & (write_ptr == RECORD_FIFO_PTR_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // An entry written into an empty queue is the head in the next clock, so the
  // queue adds no latency.
  assign head_valid = count != '0;
  assign head_data = entry[read_ptr];

`ifndef SYNTHESIS
  // Checks start after two edges of the synchronized reset, which gated registers
  // need too. A two-state run from a random start breaks them before that.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst === 1'b1;
    if (reset_seen && rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // The release tokens bound the records in flight, so a push never meets a full
  // queue that is not also popped. The checks wait until the synchronized reset
  // is known in four-state runs.
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(push && !pop && count == (RECORD_FIFO_PTR_W + 1)'(RECORD_FIFO_DEPTH)));

  no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(pop && !head_valid));
`endif

endmodule
