// Membership join counts
//
// Two single-port word macros hold 2,048 eight-bit counts, four to a word. An
// update reads its word in the issue stage and writes it back from the write
// stage in the next cycle. An update to the word in the write stage skips the
// read and takes the written word instead (the bypass), and one that needs a
// read from the macro being written waits a cycle. AHB word reads and writes
// travel the same two stages, so they are ordered with the stream.
module mra_membership
  import mra_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // join and leave stream
  input  logic        memb_valid,
  // only the entry and the operation are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] memb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        memb_ready,

  // AHB word access
  input  logic        mbr_req,
  input  logic        mbr_write,
  input  logic [8:0]  mbr_addr,
  input  logic [31:0] mbr_wdata,
  output logic        mbr_ack,
  output logic [31:0] mbr_rdata,

  // clipped join or leave
  output logic        saturated,
  output logic        at_zero
);

  // kind[1] marks an AHB access, kind[0] a join or an AHB write
  localparam logic [1:0] KIND_LEAVE = 2'b00;
  localparam logic [1:0] KIND_JOIN = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_WRITE = 2'b11;

  // issue stage
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [8:0] issue_word;
  logic [1:0] issue_byte;

  // write stage
  logic       write_valid;
  logic [1:0] write_kind;
  logic [8:0] write_word;
  logic [1:0] write_byte;
  logic       write_bypass;

  // issue stage decisions
  logic issue_needs_read;
  logic same_word;
  logic write_writes;
  logic stall;
  logic advance;
  logic issue_read;

  assign issue_needs_read = (issue_kind != KIND_WRITE);
  assign same_word = write_valid & (write_word == issue_word);
  assign write_writes = write_valid & (write_kind != KIND_READ);
  assign stall = issue_valid & issue_needs_read & ~same_word & write_writes & (write_word[8] == issue_word[8]);
  assign advance = issue_valid & ~stall;
  assign issue_read = advance & issue_needs_read & ~same_word;

  // acceptance, the AHB access goes in when the stream leaves a slot
  logic stream_update;
  logic taken;
  logic ahb_accept;

  assign stream_update = memb_valid & memb_ready & (memb_data[16] ^ memb_data[17]);
  assign ahb_accept = mbr_req & ~taken & ~stall & ~stream_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      write_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      issue_valid <= stream_update | ahb_accept | stall;
      write_valid <= advance;
      taken <= ahb_accept | (taken & ~mbr_ack);
    end
  end

  // issue fields
  // An AHB access leaves issue_byte as it is, so it keeps its hold behind the
  // gate.
  logic issue_load;
  logic issue_clk;

  assign issue_load = stream_update | ahb_accept;

  mra_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (stream_update) begin
      issue_kind <= {1'b0, memb_data[16]};
      issue_word <= memb_data[10:2];
      issue_byte <= memb_data[1:0];
    end else begin
      issue_kind <= {1'b1, mbr_write};
      issue_word <= mbr_addr;
    end
  end

  // write fields
  logic write_clk;

  mra_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_kind <= issue_kind;
    write_word <= issue_word;
    write_byte <= issue_byte;
    write_bypass <= same_word;
  end

  // The ready register predicts the next cycle's stall
  logic       issue_valid_next;
  logic [1:0] issue_kind_next;
  logic [8:0] issue_word_next;
  logic       stall_next;
  logic       ahb_waiting;

  assign issue_valid_next = stream_update | ahb_accept | stall;
  assign issue_kind_next = stream_update ? {1'b0, memb_data[16]} : (ahb_accept ? {1'b1, mbr_write} : issue_kind);
  assign issue_word_next = stream_update ? memb_data[10:2] : (ahb_accept ? mbr_addr : issue_word);
  assign stall_next = issue_valid_next
                    & (issue_kind_next != KIND_WRITE)
                    & advance
                    & (issue_kind != KIND_READ)
                    & (issue_word != issue_word_next)
                    & (issue_word[8] == issue_word_next[8]);
  assign ahb_waiting = mbr_req & ~taken & ~ahb_accept;

  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~stall_next & ~ahb_waiting;
    end
  end

  // The register falls only at the edge where the reset takes effect, so the
  // port is also low while the synchronized reset is high, and no word is
  // taken at that edge.
  assign memb_ready = ready_q & ~rst;

  // write stage: modify one count, or take the AHB word
  logic [1:0][31:0] read_data;
  logic [31:0]      last_word;
  logic [31:0]      old_word;
  logic [7:0]       old_count;
  logic             clip;
  logic [7:0]       new_count;
  logic [31:0]      new_word;

  assign old_word = write_bypass ? last_word : read_data[write_word[8]];
  assign old_count = old_word[8*write_byte +: 8];
  assign clip = write_kind[0] ? (old_count == 8'hFF) : (old_count == 8'h00);

  always_comb begin
    new_count = old_count;
    if (~write_kind[1] & ~clip) begin
      new_count = old_count + (write_kind[0] ? 8'd1 : 8'hFF);
    end
    // Constant byte selects keep the written netlist free of a partly
    // out-of-range select, which Verilator reads as zero.
    new_word = old_word;
    for (int k = 0; k < 4; k++) begin
      if (write_byte == 2'(k)) begin
        new_word[8*k +: 8] = new_count;
      end
    end
    if (write_kind == KIND_WRITE) begin
      new_word = mbr_wdata;
    end
  end

  // last word written or read
  logic last_word_clk;

  mra_clock_gate u_last_word_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    last_word <= new_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mbr_ack <= 1'b0;
      saturated <= 1'b0;
      at_zero <= 1'b0;
    end else begin
      mbr_ack <= write_valid & write_kind[1];
      saturated <= write_valid & (write_kind == KIND_JOIN) & clip;
      at_zero <= write_valid & (write_kind == KIND_LEAVE) & clip;
    end
  end

  assign mbr_rdata = last_word;

  // depths: issue, write and ack, write and clipped flag, memb_ready
  if (MEMBER_ACCESS_DEPTH != 3 || MEMBER_FLAG_DEPTH != 2 || READY_DEPTH != 1) begin : depth_check
    $error("mra_pkg membership depths differ from the registers built here");
  end

  // macros, word w in macro w[8]
  for (genvar m = 0; m < 2; m++) begin : macro
    logic       write_enable;
    logic       read_enable;
    logic [7:0] address;

    assign write_enable = write_writes & (write_word[8] == m[0]);
    assign read_enable = issue_read & (issue_word[8] == m[0]);
    assign address = write_enable ? write_word[7:0] : issue_word[7:0];

    mra_sram_word u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .ce       (write_enable | read_enable),
      .we       (write_enable),
      .addr     (address),
      .wdata    (new_word),
      .rdata    (read_data[m])
    );
  end

endmodule
