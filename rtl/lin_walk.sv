// Walks the grid targets along the phase axis held in a sample window.
module lin_walk #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic               run,
  input  logic [31:0]        grid_offset,
  input  logic [31:0]        grid_step,
  input  logic [9:0]         last_index,

  input  logic               in_valid,
  input  logic               in_last,
  input  logic [31:0]        in_phase_even,
  input  logic [31:0]        in_phase_odd,
  input  logic [23:0]        in_meas_even,
  input  logic [23:0]        in_meas_odd,
  output logic               in_pop,

  input  logic               out_pop,
  output logic               emit_last,

  output logic               e_valid,
  output logic               e_last,
  output logic [31:0]        e_target,
  output logic [31:0]        e_p0,
  output logic [31:0]        e_p1,
  output logic [TAPS*24-1:0] e_taps,
  output logic               e_clamp
);

  // Slot s holds sample i - LO + s. A walk decision needs NEED slots, and
  // three more let a pair be appended on a register-only condition.
  localparam int LO = (TAPS - 1) / 2;
  localparam int NEED = (LO + 4 > TAPS + 2) ? LO + 4 : TAPS + 2;
  localparam int SLOTS = NEED + 3;
  localparam int CREDITS = 34;

  logic [SLOTS-1:0] filled;      // thermometer of valid slots
  logic             all_in;      // pair 511 appended
  logic [9:0]       index;       // output k
  logic [5:0]       credits;     // emitted, not yet popped at the port
  logic [31:0]      target;
  logic [23:0]      tail_meas;   // M[N-1], copied into slots beyond the axis

  logic [31:0]      phase [SLOTS];
  logic [23:0]      meas [SLOTS];
  logic [SLOTS-1:0] outside;     // sample below 0 or above N-1

  // DECISION

  // Signed a < b as a five-level prefix tree. It maps shallower than the
  // inferred comparator, and the walk loop needs the margin.
  function automatic logic less_than(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] lt;
    logic [31:0] eq;
    logic [31:0] a_u;
    logic [31:0] b_u;
    a_u = {~a[31], a[30:0]};
    b_u = {~b[31], b[30:0]};
    lt = ~a_u & b_u;
    eq = ~(a_u ^ b_u);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 0; k < 32; k = k + 2 * span) begin
        lt[k] = lt[k + span] | (eq[k + span] & lt[k]);
        eq[k] = eq[k + span] & eq[k];
      end
    end
    return lt[0];
  endfunction

  logic ready;
  logic room;
  logic under1;
  logic under2;
  logic under3;
  logic pick0;
  logic pick1;
  logic pick2;
  logic pass;
  logic emit;
  logic skip;
  logic limit;
  logic shift1;
  logic shift2;

  assign ready = run & filled[NEED-1];
  assign room = (credits < 6'(CREDITS));

  // A position beyond N-1 compares as true.
  assign under1 = less_than(target, phase[LO+1]) | outside[LO+1];
  assign under2 = less_than(target, phase[LO+2]) | outside[LO+2];
  assign under3 = less_than(target, phase[LO+3]) | outside[LO+3];

  // j is limited to N-2 when its upper neighbour lies beyond the axis.
  assign pick0 = under1 | outside[LO+2];
  assign pick1 = ~under1 & ~outside[LO+2] & (under2 | outside[LO+3]);
  assign pick2 = ~under1 & ~under2 & under3 & ~outside[LO+3];
  assign pass = ~under1 & ~under2 & ~under3;
  assign limit = ~under1 & (outside[LO+2] | (~under2 & outside[LO+3]));

  assign emit = ready & room & ~pass;
  assign skip = ready & pass;
  assign shift1 = emit & pick1;
  assign shift2 = (emit & pick2) | skip;
  assign emit_last = emit & (index == last_index);

  // APPEND

  logic append;
  logic priming;
  logic [23:0] new_meas_even;
  logic [23:0] new_meas_odd;

  assign append = run & ~filled[SLOTS-2] & (in_valid | all_in);
  assign in_pop = run & ~filled[SLOTS-2] & in_valid & ~all_in;
  assign priming = ~filled[0];
  assign new_meas_even = all_in ? tail_meas : in_meas_even;
  assign new_meas_odd = all_in ? tail_meas : in_meas_odd;

  // WINDOW OCCUPANCY

  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] filled_next;

  always_comb begin
    if (shift2) begin
      kept = filled >> 2;
    end else if (shift1) begin
      kept = filled >> 1;
    end else begin
      kept = filled;
    end
  end

  always_comb begin
    if (!append) begin
      filled_next = kept;
    end else if (priming) begin
      filled_next = SLOTS'((1 << (LO + 2)) - 1);
    end else begin
      filled_next = {kept[SLOTS-3:0], 2'b11};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      all_in <= 1'b0;
    end else if (start) begin
      filled <= '0;
      all_in <= 1'b0;
    end else begin
      filled <= filled_next;
      if (in_pop && in_last) begin
        all_in <= 1'b1;
      end
    end
  end

  // WINDOW DATA

  logic window_clk;
  logic window_move;

  assign window_move = shift1 | shift2 | append;

  lin_clock_gate u_window_gate (
    .clk     (clk),
    .en      (window_move),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  logic hold;

  assign hold = ~shift1 & ~shift2;

  // Each slot's source is decoded from the occupancy alone for every shift,
  // so the walk decision only picks one of three codes ahead of the fanout.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0] keep;
    logic [2:0] even;
    logic [2:0] odd;
    logic       take_keep0;
    logic       take_keep1;
    logic       take_keep2;
    logic       take_even;
    logic       take_odd;

    for (genvar a = 0; a < 3; a++) begin : g_shift
      logic full_here;
      logic full_below;
      logic full_below2;

      assign full_here = (s + a < SLOTS) ? filled[(s + a) % SLOTS] : 1'b0;
      if (s == 0) begin : g_bottom
        assign full_below = 1'b1;
        assign full_below2 = 1'b0;
      end else if (s == 1) begin : g_second
        assign full_below = (s + a - 1 < SLOTS) ? filled[(s + a - 1) % SLOTS] : 1'b0;
        assign full_below2 = 1'b1;
      end else begin : g_upper
        assign full_below = (s + a - 1 < SLOTS) ? filled[(s + a - 1) % SLOTS] : 1'b0;
        assign full_below2 = (s + a - 2 < SLOTS) ? filled[(s + a - 2) % SLOTS] : 1'b0;
      end
      assign keep[a] = full_here;
      assign even[a] = ~full_here & full_below;
      assign odd[a] = ~full_here & ~full_below & full_below2;
    end

    // Priming fills the slots below sample 0 with copies of M[0]. It only
    // happens with an empty window, where the walk holds.
    logic prime_even;
    logic prime_odd;

    assign prime_even = (s <= LO);
    assign prime_odd = (s == LO + 1);

    assign take_keep0 = hold & keep[0];
    assign take_keep1 = shift1 & keep[1];
    assign take_keep2 = shift2 & keep[2];
    assign take_even = (hold & (priming ? prime_even : even[0])) | (shift1 & even[1]) | (shift2 & even[2]);
    assign take_odd = (hold & (priming ? prime_odd : odd[0])) | (shift1 & odd[1]) | (shift2 & odd[2]);

    logic [31:0] phase_next;
    logic [23:0] meas_next;
    logic        outside_next;
    logic [31:0] phase_up1;
    logic [31:0] phase_up2;
    logic [23:0] meas_up1;
    logic [23:0] meas_up2;
    logic        outside_up1;
    logic        outside_up2;

    assign phase_up1 = phase[(s + 1) % SLOTS];
    assign phase_up2 = phase[(s + 2) % SLOTS];
    assign meas_up1 = meas[(s + 1) % SLOTS];
    assign meas_up2 = meas[(s + 2) % SLOTS];
    assign outside_up1 = outside[(s + 1) % SLOTS];
    assign outside_up2 = outside[(s + 2) % SLOTS];

    assign phase_next = ({32{take_keep0}} & phase[s])
                      | ({32{take_keep1}} & phase_up1)
                      | ({32{take_keep2}} & phase_up2)
                      | ({32{take_even}} & in_phase_even)
                      | ({32{take_odd}} & in_phase_odd);
    assign meas_next = ({24{take_keep0}} & meas[s])
                     | ({24{take_keep1}} & meas_up1)
                     | ({24{take_keep2}} & meas_up2)
                     | ({24{take_even}} & new_meas_even)
                     | ({24{take_odd}} & new_meas_odd);
    assign outside_next = (take_keep0 & outside[s])
                        | (take_keep1 & outside_up1)
                        | (take_keep2 & outside_up2)
                        | ((take_even | take_odd) & all_in)
                        | (take_even & priming & (s < LO));

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[s] <= '0;
        meas[s] <= '0;
        outside[s] <= 1'b0;
      end else begin
        phase[s] <= phase_next;
        meas[s] <= meas_next;
        outside[s] <= outside_next;
      end
    end
  end

  // LAST SAMPLE COPY

  logic tail_clk;

  lin_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (in_pop & in_last),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_meas <= '0;
    end else begin
      tail_meas <= in_meas_odd;
    end
  end

  // TARGET

  logic target_clk;

  lin_clock_gate u_target_gate (
    .clk     (clk),
    .en      (start | emit),
    .test_en (scan_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else if (start) begin
      target <= grid_offset;
    end else begin
      target <= target + grid_step;
    end
  end

  // OUTPUT INDEX AND CREDITS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (start) begin
      index <= '0;
    end else if (emit) begin
      index <= index + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (emit && !out_pop) begin
      credits <= credits + 6'd1;
    end else if (!emit && out_pop) begin
      credits <= credits - 6'd1;
    end
  end

  // EMIT REGISTER

  logic               emit_clk;
  logic               clamp_at0;
  logic               clamp_at1;
  logic               clamp_at2;
  logic [31:0]        p0_pick;
  logic [31:0]        p1_pick;
  logic [TAPS*24-1:0] taps_pick;

  assign clamp_at0 = |outside[TAPS-1:0];
  assign clamp_at1 = |outside[TAPS:1];
  assign clamp_at2 = |outside[TAPS+1:2];

  always_comb begin
    if (pick2) begin
      p0_pick = phase[LO+2];
      p1_pick = phase[LO+3];
    end else if (pick1) begin
      p0_pick = phase[LO+1];
      p1_pick = phase[LO+2];
    end else begin
      p0_pick = phase[LO];
      p1_pick = phase[LO+1];
    end
  end

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    always_comb begin
      if (pick2) begin
        taps_pick[m*24 +: 24] = meas[m+2];
      end else if (pick1) begin
        taps_pick[m*24 +: 24] = meas[m+1];
      end else begin
        taps_pick[m*24 +: 24] = meas[m];
      end
    end
  end

  lin_clock_gate u_emit_gate (
    .clk     (clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_last <= 1'b0;
      e_target <= '0;
      e_p0 <= '0;
      e_p1 <= '0;
      e_taps <= '0;
      e_clamp <= 1'b0;
    end else begin
      e_last <= (index == last_index);
      e_target <= target;
      e_p0 <= p0_pick;
      e_p1 <= p1_pick;
      e_taps <= taps_pick;
      e_clamp <= limit | (pick2 & clamp_at2) | (pick1 & clamp_at1) | (pick0 & clamp_at0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= emit;
    end
  end

endmodule
