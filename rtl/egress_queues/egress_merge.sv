// ---------------------------------------------------------------------------
// egress_merge.sv : whole-message merge of host-bound streams
// ---------------------------------------------------------------------------
module egress_merge
  import vnet_pkg::*;
#(
  parameter int SOURCES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        link_up,

  input  logic   [SOURCES-1:0]        in_valid,
  output logic   [SOURCES-1:0]        in_ready,
  input  fword_t [SOURCES-1:0]        in_word,

  output logic                        out_valid,
  input  logic                        out_ready,
  output fword_t                      out_word,

  output logic                        head_take,
  output logic                        event_drop
);

  localparam int SEL_W = (SOURCES > 1) ? $clog2(SOURCES) : 1;

  logic             busy;
  logic             at_head;
  logic             dropping;
  logic [SEL_W-1:0] owner;
  logic [SEL_W-1:0] next_first;

  // =========================================================================
  // Source choice at message boundaries, round robin
  // =========================================================================

  logic             found;
  logic [SEL_W-1:0] chosen;

  always_comb begin
    found  = 1'b0;
    chosen = '0;
    for (int k = 0; k < SOURCES; k++) begin
      logic [SEL_W:0] index;
      index = {1'b0, next_first} + (SEL_W + 1)'(k);
      if (index >= (SEL_W + 1)'(SOURCES)) index = index - (SEL_W + 1)'(SOURCES);
      if (!found && in_valid[index[SEL_W-1:0]]) begin
        found  = 1'b1;
        chosen = index[SEL_W-1:0];
      end
    end
  end

  // =========================================================================
  // Pass or drop
  // =========================================================================
  // The choice between passing and dropping holds until the header is taken.
  // A message whose header the link took is passed to its end even if the
  // link goes down, because the link discards the rest itself.

  wire    drop_now = dropping || (at_head && !link_up);
  wire    source_valid = in_valid[owner];
  fword_t source_word;
  assign  source_word = in_word[owner];

  assign out_valid = busy && source_valid && !drop_now;
  assign out_word  = source_word;

  always_comb begin
    in_ready = '0;
    if (busy) in_ready[owner] = drop_now || out_ready;
  end

  wire take = busy && source_valid && in_ready[owner];

  // header leaves this merge, to the link or dropped, with out_word
  assign head_take = take && at_head;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      at_head    <= 1'b0;
      dropping   <= 1'b0;
      owner      <= '0;
      next_first <= '0;
      event_drop <= 1'b0;
    end else begin
      event_drop <= take && at_head && drop_now;

      if (!busy) begin
        if (found) begin
          busy       <= 1'b1;
          at_head    <= 1'b1;
          dropping   <= 1'b0;
          owner      <= chosen;
          next_first <= (int'(chosen) == SOURCES - 1) ? '0 : chosen + 1'b1;
        end
      end else if (take) begin
        at_head  <= 1'b0;
        dropping <= drop_now;
        if (source_word.last) busy <= 1'b0;
      end
    end
  end

endmodule
