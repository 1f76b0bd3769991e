module blt_quantile #(
  parameter int RANK_COMPARATORS = 96
) (
  input  logic         clk,
  input  logic         srst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [383:0] in_window,
  input  logic [4:0]   in_rank,
  input  logic [7:0]   in_tag,
  output logic         out_valid,
  output logic [11:0]  out_value,
  output logic [7:0]   out_tag
);

  localparam int VALUES = 32;
  localparam int WIDTH = 12;
  localparam int PAIRS = VALUES * (VALUES - 1) / 2;
  localparam int HALF = VALUES / 2;
  localparam int PHASES = (PAIRS + RANK_COMPARATORS - 1) / RANK_COMPARATORS;
  localparam int GROUPS = RANK_COMPARATORS / VALUES;
  localparam int EXTRAS = RANK_COMPARATORS % VALUES;
  localparam int LANES = 2 * GROUPS + (EXTRAS > 0 ? 2 : 0);

  // an out-of-range size instantiates a module that does not exist, so
  // every tool stops at elaboration; so does a schedule that misses a pair
  // or gives one value two events on one lane
  if (RANK_COMPARATORS < 64 || RANK_COMPARATORS > 128) begin : g_size_check
    blt_quantile_rank_comparators_out_of_range u_error ();
  end

  // schedule
  //
  // pair (i, (i + d) mod 32) has owner i and distance d; distances 1 to 15
  // are full classes of 32 pairs and distance 16 is half a class (owners 0
  // to 15). comparator 32*g + i always has owner i and in phase p takes
  // class p*GROUPS + g, so only its partner operand is multiplexed. the
  // classes left over go to the EXTRAS comparators in class order, and the
  // last half class fills a free group phase if they have no room

  function automatic int group_classes();
    int classes;
    classes = GROUPS * PHASES;
    if (classes > HALF - 1) begin
      classes = HALF - 1;
    end
    for (int step = 0; step < HALF; step++) begin
      if (classes > 0 && PAIRS - VALUES * classes < EXTRAS) begin
        classes--;
      end
    end
    return classes;
  endfunction

  localparam int CLASSES = group_classes();
  localparam int LEFTOVER = PAIRS - VALUES * CLASSES;
  localparam int EXTRA_PAIRS = LEFTOVER < EXTRAS * PHASES ? LEFTOVER : EXTRAS * PHASES;
  localparam int OVERFLOW = LEFTOVER - EXTRA_PAIRS;

  // owner*32 + partner, or -1 for an idle comparator
  function automatic int pair_code(int slot, int phase);
    int group;
    int owner;
    int index;
    int distance;
    if (slot < VALUES * GROUPS) begin
      group = slot / VALUES;
      owner = slot % VALUES;
      index = phase * GROUPS + group;
      if (index < CLASSES) begin
        return owner * VALUES + (owner + index + 1) % VALUES;
      end
      if (index == CLASSES && owner < HALF && owner >= HALF - OVERFLOW) begin
        return owner * VALUES + owner + HALF;
      end
      return -1;
    end
    index = phase * EXTRAS + slot - VALUES * GROUPS;
    if (index >= EXTRA_PAIRS) begin
      return -1;
    end
    distance = CLASSES + 1 + index / VALUES;
    owner = index % VALUES;
    return owner * VALUES + (owner + distance) % VALUES;
  endfunction

  // lanes 0 to GROUPS-1 carry the owner events of each group, the next
  // GROUPS the partner events, and the last two those of the extras
  function automatic int lane_of(int slot, int role);
    if (slot < VALUES * GROUPS) begin
      return role * GROUPS + slot / VALUES;
    end
    return 2 * GROUPS + role;
  endfunction

  function automatic int lane_role(int lane);
    if (lane < 2 * GROUPS) begin
      return lane / GROUPS;
    end
    return lane - 2 * GROUPS;
  endfunction

  // comparator whose result counts for this value, lane and phase
  function automatic int lane_source(int value, int lane, int phase);
    int code;
    int role;
    role = lane_role(lane);
    for (int slot = 0; slot < RANK_COMPARATORS; slot++) begin
      code = pair_code(slot, phase);
      if (code >= 0 && lane_of(slot, role) == lane) begin
        if ((role == 0 && code / VALUES == value) || (role == 1 && code % VALUES == value)) begin
          return slot;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit schedule_valid();
    logic [VALUES*VALUES-1:0] seen;
    logic [VALUES*LANES-1:0] busy;
    int code;
    int owner;
    int partner;
    int lane;
    seen = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      busy = '0;
      for (int slot = 0; slot < RANK_COMPARATORS; slot++) begin
        code = pair_code(slot, phase);
        if (code >= 0) begin
          owner = code / VALUES;
          partner = code % VALUES;
          if (owner == partner || seen[owner * VALUES + partner] || seen[partner * VALUES + owner]) begin
            return 1'b0;
          end
          seen[owner * VALUES + partner] = 1'b1;
          lane = lane_of(slot, 0);
          if (busy[owner * LANES + lane]) begin
            return 1'b0;
          end
          busy[owner * LANES + lane] = 1'b1;
          lane = lane_of(slot, 1);
          if (busy[partner * LANES + lane]) begin
            return 1'b0;
          end
          busy[partner * LANES + lane] = 1'b1;
        end
      end
    end
    for (int owner_index = 0; owner_index < VALUES; owner_index++) begin
      for (int partner_index = owner_index + 1; partner_index < VALUES; partner_index++) begin
        if (!seen[owner_index * VALUES + partner_index] && !seen[partner_index * VALUES + owner_index]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  if (!schedule_valid()) begin : g_schedule_check
    blt_quantile_schedule_incomplete u_error ();
  end

  // control
  //
  // stage_q[k] is set k+1 cycles after a window is accepted: compare phase
  // p is stage p, its count follows in stage p+1 and the value is selected
  // in stage PHASES+1

  logic [PHASES+1:0] stage_q;
  logic              ready_q;

  wire               accept = in_valid && ready_q;
  wire [PHASES-1:0]  compare_phase = stage_q[PHASES-1:0];
  wire [PHASES-1:0]  count_phase = stage_q[PHASES:1];
  wire               last_phase = compare_phase[PHASES-1];
  wire               select = stage_q[PHASES+1];

  always_ff @(posedge clk) begin
    if (srst) begin
      stage_q <= '0;
      ready_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_q <= {stage_q[PHASES:0], accept};
      ready_q <= !accept && (compare_phase == '0 || last_phase || compare_phase[PHASES-2]);
      out_valid <= select;
    end
  end

  assign in_ready = ready_q;

  // window registers
  //
  // the window moves to the hold register after its last phase, so the next
  // one can load while the ranks finish and the value is selected

  logic [VALUES*WIDTH-1:0] window_q;
  logic [VALUES*WIDTH-1:0] hold_q;
  logic [4:0]              rank_q;
  logic [4:0]              hold_rank_q;
  logic [7:0]              tag_q;
  logic [7:0]              hold_tag_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      window_q <= in_window;
      rank_q <= in_rank;
      tag_q <= in_tag;
    end
    if (last_phase) begin
      hold_q <= window_q;
      hold_rank_q <= rank_q;
      hold_tag_q <= tag_q;
    end
  end

  // comparators
  //
  // precede[s] is set when the partner ranks below the owner: a smaller
  // value, or an equal one at a lower window position (wrap)

  logic [RANK_COMPARATORS-1:0] precede;
  logic [RANK_COMPARATORS-1:0] precede_q;

  // in phase p every group reads its partners from the window rotated by
  // p*GROUPS values, group g with a further fixed offset of g+1, so one
  // shared mux serves all groups
  function automatic bit group_phase_active(int phase);
    for (int slot = 0; slot < VALUES * GROUPS; slot++) begin
      if (pair_code(slot, phase) >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [PHASES-1:0][VALUES*WIDTH-1:0] rotated_term;
  logic [VALUES*WIDTH-1:0]             rotated;

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_rotation
    localparam int SHIFT = (phase * GROUPS % VALUES) * WIDTH;
    if (group_phase_active(phase) && SHIFT == 0) begin : g_direct
      assign rotated_term[phase] = window_q & {VALUES*WIDTH{compare_phase[phase]}};
    end else if (group_phase_active(phase)) begin : g_shifted
      wire [VALUES*WIDTH-1:0] turned = {window_q[SHIFT-1:0], window_q[VALUES*WIDTH-1:SHIFT]};
      assign rotated_term[phase] = turned & {VALUES*WIDTH{compare_phase[phase]}};
    end else begin : g_idle
      assign rotated_term[phase] = '0;
    end
  end

  always_comb begin
    rotated = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      rotated = rotated | rotated_term[phase];
    end
  end

  for (genvar slot = 0; slot < RANK_COMPARATORS; slot++) begin : g_slot
    logic [PHASES-1:0] wrap_term;
    logic [WIDTH-1:0]  owner_value;
    logic [WIDTH-1:0]  partner_value;
    logic              wrap;

    for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
      localparam int CODE = pair_code(slot, phase);
      localparam int OWNER = CODE >= 0 ? CODE / VALUES : 0;
      localparam int PARTNER = CODE >= 0 ? CODE % VALUES : 0;
      if (CODE >= 0 && PARTNER < OWNER) begin : g_wrap
        assign wrap_term[phase] = compare_phase[phase];
      end else begin : g_no_wrap
        assign wrap_term[phase] = 1'b0;
      end
    end

    if (slot < VALUES * GROUPS) begin : g_group
      localparam int OWNER = slot % VALUES;
      localparam int OFFSET = (OWNER + slot / VALUES + 1) % VALUES;
      assign owner_value = window_q[OWNER*WIDTH +: WIDTH];
      assign partner_value = rotated[OFFSET*WIDTH +: WIDTH];
    end else begin : g_extra
      logic [PHASES-1:0][WIDTH-1:0] owner_term;
      logic [PHASES-1:0][WIDTH-1:0] partner_term;
      for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
        localparam int CODE = pair_code(slot, phase);
        localparam int OWNER = CODE >= 0 ? CODE / VALUES : 0;
        localparam int PARTNER = CODE >= 0 ? CODE % VALUES : 0;
        if (CODE >= 0) begin : g_active
          assign owner_term[phase] = window_q[OWNER*WIDTH +: WIDTH] & {WIDTH{compare_phase[phase]}};
          assign partner_term[phase] = window_q[PARTNER*WIDTH +: WIDTH] & {WIDTH{compare_phase[phase]}};
        end else begin : g_idle
          assign owner_term[phase] = '0;
          assign partner_term[phase] = '0;
        end
      end
      always_comb begin
        owner_value = '0;
        partner_value = '0;
        for (int phase = 0; phase < PHASES; phase++) begin
          owner_value = owner_value | owner_term[phase];
          partner_value = partner_value | partner_term[phase];
        end
      end
    end

    assign wrap = |wrap_term;
    assign precede[slot] = {partner_value, 1'b0} < {owner_value, wrap};
  end

  always_ff @(posedge clk) begin
    precede_q <= precede;
  end

  // rank counters
  //
  // each value gets at most one event per lane and phase; an owner event
  // counts precede and a partner event its inverse

  logic [VALUES-1:0][4:0] rank_count_q;
  logic [VALUES-1:0]      match;

  wire count_enable = |count_phase;
  wire count_first = count_phase[0];

  for (genvar value = 0; value < VALUES; value++) begin : g_value
    logic [LANES-1:0][PHASES-1:0] lane_term;
    logic [LANES-1:0]             lane;
    logic [4:0]                   base;
    logic [4:0]                   sum;

    for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
      for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
        localparam int SOURCE = lane_source(value, lane_index, phase);
        localparam int SOURCE_INDEX = SOURCE >= 0 ? SOURCE : 0;
        if (SOURCE < 0) begin : g_none
          assign lane_term[lane_index][phase] = 1'b0;
        end else if (lane_role(lane_index) == 0) begin : g_owner
          assign lane_term[lane_index][phase] = count_phase[phase] & precede_q[SOURCE_INDEX];
        end else begin : g_partner
          assign lane_term[lane_index][phase] = count_phase[phase] & !precede_q[SOURCE_INDEX];
        end
      end
      assign lane[lane_index] = |lane_term[lane_index];
    end

    assign base = count_first ? 5'd0 : rank_count_q[value];

    always_comb begin
      sum = base;
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        sum = sum + 5'(lane[lane_index]);
      end
    end

    always_ff @(posedge clk) begin
      if (count_enable) begin
        rank_count_q[value] <= sum;
      end
    end

    assign match[value] = rank_count_q[value] == hold_rank_q;
  end

  // selection

  logic [WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int value = 0; value < VALUES; value++) begin
      selected = selected | (hold_q[value*WIDTH +: WIDTH] & {WIDTH{match[value]}});
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      out_value <= selected;
      out_tag <= hold_tag_q;
    end
  end

endmodule
