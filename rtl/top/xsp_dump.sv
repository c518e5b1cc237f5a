// Snapshot dump

module xsp_dump
  import xsp_pkg::*;
#(
  parameter int SLICE_COUNT = SLICES
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        abort,
  input  logic        accumulate_enable,

  output logic        rb_req,
  output logic [9:0]  rb_addr,
  input  logic [63:0] rb_data [SLICE_COUNT],

  output logic        dumping,
  output logic        done,
  output logic        accumulated,

  input  logic        host_start,
  input  logic        host_cancel,
  input  logic [1:0]  host_product,
  input  logic [7:0]  host_bin,
  input  logic [1:0]  host_word,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  // Offsets from the cycle in which ctl_rb_req is at the slice pins
  localparam int READ_OFFSET = 2;
  localparam int WRITE_OFFSET = 7;

  logic        issuing_q;
  logic [9:0]  issue_q;

  logic        tag_valid_q   [WRITE_OFFSET+1];
  logic        tag_last_q    [WRITE_OFFSET+1];
  logic [1:0]  tag_product_q [WRITE_OFFSET+1];
  logic [7:0]  tag_bin_q     [WRITE_OFFSET+1];
  logic        last_written_q;

  logic        read_now;
  logic        write_now;
  logic        host_pending_q;
  logic        host_go;

  logic [PRODUCTS-1:0] ce_q;
  logic [PRODUCTS-1:0] we_q;
  logic [7:0]          addr_q [PRODUCTS];
  logic [127:0]        macro_rdata [PRODUCTS];

  logic        read_pin_q;
  logic [1:0]  read_pin_product_q;
  logic        read_data_q;
  logic [1:0]  read_data_product_q;
  logic [127:0] snap_read_q;

  logic        host_pin_q;
  logic        host_data_q;
  logic        host_word_ready_q;
  logic [1:0]  host_word_q;

  logic signed [32:0] pair_real_q [2];
  logic signed [32:0] pair_imag_q [2];
  logic signed [33:0] total_real_q;
  logic signed [33:0] total_imag_q;
  logic [127:0]       old_q;

  logic [32:0]  low_real;
  logic [32:0]  low_imag;
  logic [31:0]  low_real_q;
  logic [31:0]  low_imag_q;
  logic         carry_real_q;
  logic         carry_imag_q;
  logic [1:0]   high_total_real_q;
  logic [1:0]   high_total_imag_q;
  logic [31:0]  high_old_real_q;
  logic [31:0]  high_old_imag_q;
  logic [127:0] wdata_q;

  // Issue product p of bin k, products interleaved
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      issuing_q <= 1'b0;
      issue_q <= 10'd0;
      dumping <= 1'b0;
      accumulated <= 1'b0;
    end else if (start) begin
      issuing_q <= 1'b1;
      issue_q <= 10'd0;
      dumping <= 1'b1;
      accumulated <= accumulate_enable;
    end else begin
      if (issuing_q) begin
        issue_q <= issue_q + 10'd1;
        if (&issue_q) begin
          issuing_q <= 1'b0;
        end
      end
      if (last_written_q) begin
        dumping <= 1'b0;
      end
    end
  end

  assign rb_req = issuing_q;
  assign rb_addr = {issue_q[1:0], issue_q[9:2]};

  // Follow each request to its snapshot write
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      tag_valid_q[0] <= 1'b0;
    end else begin
      tag_valid_q[0] <= issuing_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_last_q[0] <= &issue_q;
    tag_product_q[0] <= issue_q[1:0];
    tag_bin_q[0] <= issue_q[9:2];
  end

  for (genvar i = 1; i <= WRITE_OFFSET; i++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst | abort) begin
        tag_valid_q[i] <= 1'b0;
      end else begin
        tag_valid_q[i] <= tag_valid_q[i-1];
      end
    end

    always_ff @(posedge clk) begin
      tag_last_q[i] <= tag_last_q[i-1];
      tag_product_q[i] <= tag_product_q[i-1];
      tag_bin_q[i] <= tag_bin_q[i-1];
    end
  end

  // End the dump in the cycle of its last write, so that DUMP falls as
  // SNAP_VALID rises
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      last_written_q <= 1'b0;
    end else begin
      last_written_q <= tag_valid_q[WRITE_OFFSET] & tag_last_q[WRITE_OFFSET];
    end
  end

  assign done = last_written_q;

  // Host reads wait for the end of the dump
  assign host_go = host_pending_q & ~dumping;

  always_ff @(posedge clk) begin
    if (rst | host_cancel) begin
      host_pending_q <= 1'b0;
    end else if (host_start) begin
      host_pending_q <= 1'b1;
    end else if (host_go) begin
      host_pending_q <= 1'b0;
    end
  end

  // Drive the snapshot macro pins from flops. Reads come READ_OFFSET + 1
  // cycles after the request and writes WRITE_OFFSET + 1, which differ
  // modulo 4, so a macro never sees both in one cycle.
  assign read_now = tag_valid_q[READ_OFFSET] & accumulated;
  assign write_now = tag_valid_q[WRITE_OFFSET];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_snap
    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q[p] <= 1'b0;
        we_q[p] <= 1'b0;
        addr_q[p] <= 8'd0;
      end else begin
        ce_q[p] <= (write_now & (tag_product_q[WRITE_OFFSET] == 2'(p))) |
                   (read_now & (tag_product_q[READ_OFFSET] == 2'(p))) |
                   (host_go & (host_product == 2'(p)));
        we_q[p] <= write_now & (tag_product_q[WRITE_OFFSET] == 2'(p));
        if (write_now & (tag_product_q[WRITE_OFFSET] == 2'(p))) begin
          addr_q[p] <= tag_bin_q[WRITE_OFFSET];
        end else if (read_now & (tag_product_q[READ_OFFSET] == 2'(p))) begin
          addr_q[p] <= tag_bin_q[READ_OFFSET];
        end else if (host_go & (host_product == 2'(p))) begin
          addr_q[p] <= host_bin;
        end
      end
    end
  end

  xsp_sram_256x128 u_snap_p0 (
    .clk(clk),
    .ce(ce_q[0]),
    .we(we_q[0]),
    .addr(addr_q[0]),
    .wdata(wdata_q),
    .rdata(macro_rdata[0])
  );

  xsp_sram_256x128 u_snap_p1 (
    .clk(clk),
    .ce(ce_q[1]),
    .we(we_q[1]),
    .addr(addr_q[1]),
    .wdata(wdata_q),
    .rdata(macro_rdata[1])
  );

  xsp_sram_256x128 u_snap_p2 (
    .clk(clk),
    .ce(ce_q[2]),
    .we(we_q[2]),
    .addr(addr_q[2]),
    .wdata(wdata_q),
    .rdata(macro_rdata[2])
  );

  xsp_sram_256x128 u_snap_p3 (
    .clk(clk),
    .ce(ce_q[3]),
    .we(we_q[3]),
    .addr(addr_q[3]),
    .wdata(wdata_q),
    .rdata(macro_rdata[3])
  );

  // Register the word that was read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pin_q <= 1'b0;
      read_data_q <= 1'b0;
    end else begin
      read_pin_q <= read_now | host_go;
      read_data_q <= read_pin_q;
    end
  end

  always_ff @(posedge clk) begin
    read_pin_product_q <= host_go ? host_product : tag_product_q[READ_OFFSET];
    read_data_product_q <= read_pin_product_q;
  end

  always_ff @(posedge clk) begin
    if (read_data_q) begin
      snap_read_q <= macro_rdata[read_data_product_q];
    end
  end

  // Hand the host its word
  always_ff @(posedge clk) begin
    if (rst) begin
      host_pin_q <= 1'b0;
      host_data_q <= 1'b0;
      host_word_ready_q <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_pin_q <= host_go & ~host_cancel;
      host_data_q <= host_pin_q & ~host_cancel;
      host_word_ready_q <= host_data_q & ~host_cancel;
      host_done <= host_word_ready_q & ~host_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (host_go) begin
      host_word_q <= host_word;
    end
  end

  always_ff @(posedge clk) begin
    if (host_word_ready_q) begin
      host_rdata <= snap_read_q[32*host_word_q +: 32];
    end
  end

  // Sum the slices
  if (SLICE_COUNT == 2) begin : g_two_slices
    // Widen each bus in the pair stage, so that both sizes write the
    // snapshot in the same cycle
    always_ff @(posedge clk) begin
      pair_real_q[0] <= 33'($signed(rb_data[0][31:0]));
      pair_real_q[1] <= 33'($signed(rb_data[1][31:0]));
      pair_imag_q[0] <= 33'($signed(rb_data[0][63:32]));
      pair_imag_q[1] <= 33'($signed(rb_data[1][63:32]));
    end
  end else begin : g_four_slices
    always_ff @(posedge clk) begin
      pair_real_q[0] <= 33'($signed(rb_data[0][31:0])) + 33'($signed(rb_data[1][31:0]));
      pair_real_q[1] <= 33'($signed(rb_data[2][31:0])) + 33'($signed(rb_data[3][31:0]));
      pair_imag_q[0] <= 33'($signed(rb_data[0][63:32])) + 33'($signed(rb_data[1][63:32]));
      pair_imag_q[1] <= 33'($signed(rb_data[2][63:32])) + 33'($signed(rb_data[3][63:32]));
    end
  end

  always_ff @(posedge clk) begin
    total_real_q <= 34'(pair_real_q[0]) + 34'(pair_real_q[1]);
    total_imag_q <= 34'(pair_imag_q[0]) + 34'(pair_imag_q[1]);
    old_q <= accumulated ? snap_read_q : 128'd0;
  end

  // Add the previous snapshot in two 32-bit halves
  assign low_real = {1'b0, total_real_q[31:0]} + {1'b0, old_q[31:0]};
  assign low_imag = {1'b0, total_imag_q[31:0]} + {1'b0, old_q[95:64]};

  always_ff @(posedge clk) begin
    low_real_q <= low_real[31:0];
    low_imag_q <= low_imag[31:0];
    carry_real_q <= low_real[32];
    carry_imag_q <= low_imag[32];
    high_total_real_q <= total_real_q[33:32];
    high_total_imag_q <= total_imag_q[33:32];
    high_old_real_q <= old_q[63:32];
    high_old_imag_q <= old_q[127:96];
  end

  always_ff @(posedge clk) begin
    wdata_q[31:0] <= low_real_q;
    wdata_q[63:32] <= high_old_real_q + {{30{high_total_real_q[1]}}, high_total_real_q} + 32'(carry_real_q);
    wdata_q[95:64] <= low_imag_q;
    wdata_q[127:96] <= high_old_imag_q + {{30{high_total_imag_q[1]}}, high_total_imag_q} + 32'(carry_imag_q);
  end

endmodule
