// Pattern SRAM self-test
//
// A bist_start edge is held as a request until the distributor has drained
// the tiles and grants the port. The test then writes all 128 words from an
// XNOR-feedback generator, reads them back into an XNOR-feedback signature
// register, repeats both with the pattern inverted, and compares the
// signature of both passes with a constant.
module bc7e_bist (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        port_clear_n,
  input  logic        start,
  input  logic        grant,
  input  logic [63:0] read_data,
  input  logic        read_valid,
  output logic        request,
  output logic        busy,
  output logic        port_enable,
  output logic        port_write,
  output logic [6:0]  port_address,
  output logic [63:0] port_data,
  output logic        done,
  output logic        fail
);

  // Signature of both passes on a good memory, from the reference model
  localparam logic [63:0] SIGNATURE = 64'hffff_ffff_ffff_5fb4;

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        invert_q;
  logic [6:0]  address_q;
  logic        start_q;
  logic [63:0] pattern_q;
  logic [63:0] signature_q;
  logic        pattern_feedback;
  logic        signature_feedback;
  logic        last_address;
  logic        pattern_clk;

  assign busy = state_q != IDLE;
  assign last_address = address_q == 7'd127;

  // Request
  // The start flop resets high, so a start held high through reset is not
  // taken for an edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b1;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || grant) begin
      request <= 1'b0;
    end else if (start && !start_q && !busy) begin
      request <= 1'b1;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      invert_q <= 1'b0;
      address_q <= 7'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (grant) begin
            state_q <= WRITE;
            invert_q <= 1'b0;
            address_q <= 7'd0;
          end
        end
        WRITE: begin
          address_q <= address_q + 7'd1;
          if (last_address) begin
            state_q <= READ;
          end
        end
        READ: begin
          address_q <= address_q + 7'd1;
          if (last_address && !invert_q) begin
            state_q <= WRITE;
            invert_q <= 1'b1;
          end else if (last_address) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          address_q <= address_q + 7'd1;
          if (address_q == 7'd4) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Generator and signature, x^64 + x^63 + x^61 + x^60 with XNOR feedback.
  // Every start and the second pass reseed them by synchronous reset to zero,
  // which is a legal state of an XNOR register.
  assign pattern_feedback = !(pattern_q[63] ^ pattern_q[62] ^ pattern_q[60] ^ pattern_q[59]);
  assign signature_feedback = !(signature_q[63] ^ signature_q[62] ^ signature_q[60] ^ signature_q[59]);

  bc7e_clock_gate u_pattern_gate (
    .clk        (clk),
    .enable     (busy || grant),
    .test_enable(scan_en),
    .gated_clk  (pattern_clk)
  );

  always_ff @(posedge pattern_clk) begin
    if (grant || (state_q == READ && last_address)) begin
      pattern_q <= 64'd0;
    end else if (state_q == WRITE) begin
      pattern_q <= {pattern_q[62:0], pattern_feedback};
    end
  end

  always_ff @(posedge pattern_clk) begin
    if (grant) begin
      signature_q <= 64'd0;
    end else if (read_valid) begin
      signature_q <= {signature_q[62:0], signature_feedback} ^ read_data;
    end
  end

  // SRAM port
  assign port_enable = state_q == WRITE || state_q == READ;
  assign port_write = state_q == WRITE;
  assign port_address = address_q;
  assign port_data = pattern_q ^ {64{invert_q}};

  // Result
  // The last read reaches the signature in the third drain cycle. fail takes
  // its value two cycles before done rises and changes only while done is
  // low, so a reader that synchronises the two pins separately never sees
  // done high beside an old fail. The reset clears fail one edge after
  // port_clear_n has cleared done.
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (state_q == DRAIN && address_q == 7'd2) begin
      fail <= signature_q != SIGNATURE;
    end
  end

  always_ff @(posedge clk or negedge port_clear_n) begin
    if (!port_clear_n) begin
      done <= 1'b0;
    end else if (rst || grant) begin
      done <= 1'b0;
    end else if (state_q == DRAIN && address_q == 7'd4) begin
      done <= 1'b1;
    end
  end

endmodule
