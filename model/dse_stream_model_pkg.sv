package dse_stream_model_pkg;

  import dse_model_pkg::*;
  import dse_solver_model_pkg::*;

  localparam logic [15:0] ADDR_CTRL = 16'h0080;
  localparam logic [15:0] ADDR_STATUS = 16'h0082;
  localparam logic [15:0] ADDR_OBS_DELAY = 16'h0084;
  localparam logic [15:0] ADDR_LAG_NOMINAL = 16'h0086;
  localparam logic [15:0] ADDR_SWEEPS = 16'h0088;
  localparam logic [15:0] ADDR_LOADING = 16'h008a;
  localparam logic [15:0] ADDR_ENERGY_FLOOR = 16'h008c;
  localparam logic [15:0] ADDR_COUNT_MIN = 16'h008e;
  localparam logic [15:0] ADDR_REF_FLOOR = 16'h0090;
  localparam logic [15:0] ADDR_TARGET_I = 16'h0092;
  localparam logic [15:0] ADDR_TARGET_Q = 16'h0094;
  localparam logic [15:0] ADDR_DEP_SHIFT = 16'h0096;
  localparam logic [15:0] ADDR_UPDATE_CYCLES = 16'h0098;
  localparam logic [15:0] ADDR_TABLE_WRITE = 16'h00c8;

  localparam int CTRL_CAPTURE = 0;
  localparam int CTRL_UPDATE = 1;
  localparam int CTRL_AUTO = 2;
  localparam int CTRL_SWAP = 3;
  localparam int CTRL_CLEAR = 4;

  // drives in an output belong to the slot before the one just stepped,
  // because a peaking drive needs the product of the next slot.
  typedef struct packed {
    logic has_drive;
    logic drive_valid;
    logic drive_known;
    sample_t car;
    sample_t pk1;
    sample_t pk2;
    segment_t segment;
    sample_t product_car;
    sample_t product_pk1;
    sample_t product_pk2;
    logic sts_valid;
    logic sts_known;
    logic [7:0] sts_data;
  } slot_out_t;

  class dse_stream_model;

    // register file
    breakpoints_t bp;
    widths_t rw;
    logic auto_update;
    logic [7:0] obs_delay;
    logic [5:0] lag_nominal;
    logic [3:0] sweeps;
    logic [15:0] loading;
    logic [15:0] energy_floor;
    logic [9:0] count_min;
    logic [15:0] ref_floor;
    logic [15:0] target_i;
    logic [15:0] target_q;
    logic [3:0] dep_shift;
    logic [15:0] update_cycles;
    bit update_cycles_known;
    coefficients_t pk1_coef;
    coefficients_t pk2_coef;
    logic [63:0] stage;

    // status
    logic bank;
    logic capturing;
    logic updating;
    logic captured;
    logic refused;
    logic aborted;
    logic skipped;
    logic swapped;
    logic [7:0] updates;

    // memories, with a known flag for words the model can vouch for
    logic [63:0] tables [3][64];
    bit table_known [3][64];
    logic [63:0] ref_memory [REF_WORDS];
    logic [63:0] obs_memory [2][OBS_WORDS];
    bit obs_known [2][OBS_WORDS];

    int capture_remaining;
    int capture_index;
    solver_params_t latched;
    dse_solver_model last_update;

    // the clk_dp side's view of rst_obs_n, an update that AUTO has started
    // but not yet shown, and the slots in which UPDATING is set
    bit obs_reset_held;
    bit auto_pending;
    int update_slots;

    // products of the last three slots, newest first
    sample_t history [3][3];
    bit history_known [3];
    bit previous_sample;
    segment_t previous_segment;
    bit started;

    function new();
      updating = 0;
      for (int b = 0; b < 3; b++)
        for (int a = 0; a < 64; a++) begin
          tables[b][a] = '0;
          table_known[b][a] = 0;
        end
      for (int a = 0; a < REF_WORDS; a++)
        ref_memory[a] = '0;
      for (int m = 0; m < 2; m++)
        for (int a = 0; a < OBS_WORDS; a++) begin
          obs_memory[m][a] = '0;
          obs_known[m][a] = 0;
        end
      reset();
    endfunction

    // rst_dp_n: tables, gain copies and capture memories are not reset
    function void reset();
      if (updating) forget_shadow();
      bp = '0;
      rw = '0;
      auto_update = 0;
      obs_delay = 8'd0;
      lag_nominal = 6'd8;
      sweeps = 4'd8;
      loading = 16'h0100;
      energy_floor = 16'h0010;
      count_min = 10'd4;
      ref_floor = 16'h0010;
      target_i = 16'h4000;
      target_q = 16'h0000;
      dep_shift = 4'd6;
      update_cycles = 16'd0;
      update_cycles_known = 1;
      pk1_coef = {16'h0000, 16'h0000, 16'h4000, 16'h0000};
      pk2_coef = {16'h0000, 16'h0000, 16'h4000, 16'h0000};
      stage = '0;
      bank = 0;
      capturing = 0;
      updating = 0;
      captured = 0;
      refused = 0;
      aborted = 0;
      skipped = 0;
      swapped = 0;
      updates = '0;
      capture_remaining = 0;
      capture_index = 0;
      latched = '0;
      auto_pending = 0;
      update_slots = 0;
      // reading: slots before the first accepted one count as empty, so the
      // peaking filter starts from zero products.
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 3; b++)
          history[s][b] = '0;
        history_known[s] = 1;
      end
      previous_sample = 0;
      previous_segment = '0;
      started = 0;
    endfunction

    // rst_obs_n: ends a capture or update, clears CAPTURED
    function void obs_reset();
      if (capturing || updating || auto_pending) aborted = 1;
      if (updating) forget_shadow();
      capturing = 0;
      updating = 0;
      auto_pending = 0;
      captured = 0;
      capture_remaining = 0;
    endfunction

    // The testbench holds this from a slot in which the clk_dp side already
    // sees rst_obs_n to the first slot in which it sees the release. A
    // CAPTURE or UPDATE in between is ended at once.
    function void obs_reset_hold(bit held);
      obs_reset_held = held;
    endfunction

    // an abandoned update leaves the shadow banks partly written.
    function void forget_shadow();
      for (int b = 0; b < 3; b++)
        for (int n = 0; n < NODES; n++)
          table_known[b][{~bank, 5'(n)}] = 0;
    endfunction

    function bit owned();
      return capturing || updating || auto_pending;
    endfunction

    function logic [15:0] status_word();
      return {updates, swapped, skipped, aborted, refused, captured, updating, capturing, bank};
    endfunction

    // observation side, as the testbench delivered it
    function void load_observation(int memory, int address, logic [63:0] word);
      obs_memory[memory][address] = word;
      obs_known[memory][address] = 1;
    endfunction

    function void load_observation_sample(int j, complex16_t sample);
      int memory;
      int address;
      memory = j / 256;
      address = (j / 2) % OBS_WORDS;
      if (j % 2 == 1) obs_memory[memory][address][63:32] = sample;
      else obs_memory[memory][address][31:0] = sample;
      obs_known[memory][address] = 1;
    endfunction

    function logic [31:0] reference_entry_at(int index);
      logic [63:0] word;
      word = ref_memory[index / 2];
      return (index % 2 == 1) ? word[63:32] : word[31:0];
    endfunction

    function table_word_t table_word(int branch, logic word_bank, int node);
      return tables[branch][{word_bank, 5'(node)}];
    endfunction

    // host table load that bypasses the stream, for test set-up
    function void preload_table(int branch, logic word_bank, int node, table_word_t word);
      tables[branch][{word_bank, 5'(node)}] = word;
      table_known[branch][{word_bank, 5'(node)}] = 1;
    endfunction

    // the testbench calls this between slots where the synchronized done
    // raises CAPTURED.
    function void capture_done();
      if (!capturing) return;
      capturing = 0;
      captured = 1;
      if (auto_update) auto_pending = 1;
    endfunction

    function void begin_update();
      updating = 1;
      update_slots = 0;
      latched.lag_nominal = lag_nominal;
      latched.sweeps = sweeps;
      latched.loading = loading;
      latched.energy_floor = energy_floor;
      latched.count_min = count_min;
      latched.ref_floor = ref_floor;
      latched.target_i = target_i;
      latched.target_q = target_q;
      latched.dep_shift = dep_shift;
      latched.rw = rw;
      latched.pk1_coef = pk1_coef;
      latched.pk2_coef = pk2_coef;
    endfunction

    // The testbench calls this between slots where the solver's swap takes
    // effect, or where the update ends without one. It clears exact where it
    // could place the swap only within a few slots, and UPDATE_CYCLES is then
    // not known.
    function void update_done(bit exact = 1);
      bit inputs_known;
      // an update that AUTO started and that ends before its first slot
      if (auto_pending) begin
        auto_pending = 0;
        begin_update();
      end
      if (!updating) return;
      last_update = new();
      last_update.params = latched;
      inputs_known = 1;
      for (int a = 0; a < REF_WORDS; a++)
        last_update.ref_memory[a] = ref_memory[a];
      for (int m = 0; m < 2; m++)
        for (int a = 0; a < OBS_WORDS; a++) begin
          last_update.obs_memory[m][a] = obs_memory[m][a];
          inputs_known &= obs_known[m][a];
        end
      for (int b = 0; b < 3; b++)
        for (int n = 0; n < NODES; n++) begin
          last_update.gain[b][n] = tables[b][{bank, 5'(n)}][31:0];
          inputs_known &= table_known[b][{bank, 5'(n)}];
        end
      last_update.run();

      updating = 0;
      if (last_update.skipped) begin
        skipped = 1;
        return;
      end
      for (int b = 0; b < 3; b++)
        for (int n = 0; n < NODES; n++) begin
          tables[b][{~bank, 5'(n)}] = last_update.table_word(b, n);
          table_known[b][{~bank, 5'(n)}] = inputs_known;
        end
      bank = ~bank;
      swapped = 1;
      updates = updates + 8'd1;
      update_cycles = (update_slots > 65535) ? 16'hffff : 16'(update_slots);
      update_cycles_known = exact;
    endfunction

    function bit segment_known(segment_t seg);
      for (int b = 0; b < 3; b++)
        if (!table_known[b][{bank, seg.k}]) return 0;
      return 1;
    endfunction

    // one clk_dp slot
    function slot_out_t step(logic tvalid, logic tuser, logic [41:0] tdata);
      slot_out_t out;
      bit has_sample;
      bit has_config;
      sample_t x;
      segment_t seg;
      sample_t product [3];
      bit product_known;

      out = '0;
      has_sample = tvalid && !tuser;
      has_config = tvalid && tuser;
      x = tdata[27:0];
      seg = '0;
      product_known = 1;
      for (int b = 0; b < 3; b++)
        product[b] = '0;
      if (updating) update_slots++;

      // products of this slot
      if (has_sample) begin
        seg = find_segment(tdata[41:28], bp, rw);
        for (int b = 0; b < 3; b++)
          product[b] = branch_product(tables[b][{bank, seg.k}], seg.offset, x);
        product_known = segment_known(seg);
      end

      // drives of the previous slot
      if (started) begin
        out.has_drive = 1;
        out.drive_known = 1;
        if (previous_sample) begin
          out.drive_valid = 1;
          out.segment = previous_segment;
          out.product_car = history[0][0];
          out.product_pk1 = history[0][1];
          out.product_pk2 = history[0][2];
          out.car = history[0][0];
          out.pk1 = peak_filter(product[1], history[0][1], history[1][1], history[2][1], pk1_coef);
          out.pk2 = peak_filter(product[2], history[0][2], history[1][2], history[2][2], pk2_coef);
          out.drive_known = product_known && history_known[0] && history_known[1] && history_known[2];
        end
      end

      // reference capture of this slot
      if (capture_remaining > 0) begin
        if (capture_index % 2 == 1) ref_memory[capture_index / 2][63:32] = reference_entry(has_sample, seg, x);
        else ref_memory[capture_index / 2][31:0] = reference_entry(has_sample, seg, x);
        capture_index++;
        capture_remaining--;
      end

      // configuration word
      if (has_config) begin
        if (tdata[32]) begin
          out.sts_valid = 1;
          out.sts_known = 1;
          read_byte(tdata[31:16], out.sts_data, out.sts_known);
        end else begin
          write_register(tdata[31:16], tdata[15:0]);
        end
      end

      // an update that AUTO starts shows UPDATING from the next slot
      if (auto_pending) begin
        auto_pending = 0;
        begin_update();
      end

      // shift the product history
      for (int s = 2; s > 0; s--) begin
        history[s] = history[s-1];
        history_known[s] = history_known[s-1];
      end
      history[0] = product;
      history_known[0] = product_known;
      previous_sample = has_sample;
      previous_segment = seg;
      started = 1;
      return out;
    endfunction

    function void read_byte(logic [15:0] address, output logic [7:0] data, output bit known);
      logic [15:0] word;
      logic [63:0] whole_word;
      int table_index;
      int memory;
      data = '0;
      known = 1;
      word = '0;

      // table window, never refused
      if (address[15:11] == 5'b00010) begin
        table_index = int'(address[10:9]);
        if (table_index == 3) return;
        whole_word = tables[table_index][address[8:3]];
        known = table_known[table_index][address[8:3]] && !(updating && address[8] != bank);
        data = whole_word[8*address[2:0] +: 8];
        return;
      end

      // capture windows, refused while owned
      if (address[15:11] == 5'b00100 || address[15:11] == 5'b00110) begin
        if (owned()) begin
          refused = 1;
          return;
        end
        if (address[12]) begin
          memory = int'(address[10]);
          whole_word = obs_memory[memory][address[9:3]];
          known = obs_known[memory][address[9:3]];
        end else begin
          whole_word = ref_memory[address[10:3]];
        end
        data = whole_word[8*address[2:0] +: 8];
        return;
      end

      // registers
      if (address[15:8] == 8'h00) begin
        if (address[7:0] < 8'h40) word = 16'(bp[address[5:1]]);
        else if (address[7:0] < 8'h80) word = rw[address[5:1]];
        else if (address[7:0] >= 8'ha0 && address[7:0] < 8'ha8) word = pk1_coef[address[2:1]];
        else if (address[7:0] >= 8'ha8 && address[7:0] < 8'hb0) word = pk2_coef[address[2:1]];
        else if (address[7:0] >= 8'hc0 && address[7:0] < 8'hc8) word = stage[16*address[2:1] +: 16];
        else begin
          case ({address[15:1], 1'b0})
            ADDR_CTRL: word = 16'(auto_update) << CTRL_AUTO;
            ADDR_STATUS: word = status_word();
            ADDR_OBS_DELAY: word = 16'(obs_delay);
            ADDR_LAG_NOMINAL: word = 16'(lag_nominal);
            ADDR_SWEEPS: word = 16'(sweeps);
            ADDR_LOADING: word = loading;
            ADDR_ENERGY_FLOOR: word = energy_floor;
            ADDR_COUNT_MIN: word = 16'(count_min);
            ADDR_REF_FLOOR: word = ref_floor;
            ADDR_TARGET_I: word = target_i;
            ADDR_TARGET_Q: word = target_q;
            ADDR_DEP_SHIFT: word = 16'(dep_shift);
            ADDR_UPDATE_CYCLES: begin
              word = update_cycles;
              known = update_cycles_known;
            end
            default: word = '0;
          endcase
        end
      end
      data = address[0] ? word[15:8] : word[7:0];
    endfunction

    function void write_register(logic [15:0] address, logic [15:0] data);
      logic [15:0] even;
      even = {address[15:1], 1'b0};
      if (even[15:8] != 8'h00) return;

      if (even[7:0] < 8'h40) bp[even[5:1]] = data[13:0];
      else if (even[7:0] < 8'h80) rw[even[5:1]] = data;
      else if (even[7:0] >= 8'ha0 && even[7:0] < 8'ha8) pk1_coef[even[2:1]] = data;
      else if (even[7:0] >= 8'ha8 && even[7:0] < 8'hb0) pk2_coef[even[2:1]] = data;
      else if (even[7:0] >= 8'hc0 && even[7:0] < 8'hc8) stage[16*even[2:1] +: 16] = data;
      else begin
        case (even)
          ADDR_CTRL: write_control(data);
          ADDR_OBS_DELAY: obs_delay = data[7:0];
          ADDR_LAG_NOMINAL: lag_nominal = data[5:0];
          ADDR_SWEEPS: sweeps = data[3:0];
          ADDR_LOADING: loading = data;
          ADDR_ENERGY_FLOOR: energy_floor = data;
          ADDR_COUNT_MIN: count_min = data[9:0];
          ADDR_REF_FLOOR: ref_floor = data;
          ADDR_TARGET_I: target_i = data;
          ADDR_TARGET_Q: target_q = data;
          ADDR_DEP_SHIFT: dep_shift = data[3:0];
          ADDR_TABLE_WRITE: write_table(data[6:5], data[4:0]);
          default: ;
        endcase
      end
    endfunction

    function void write_table(logic [1:0] table_index, logic [4:0] node);
      if (owned()) begin
        refused = 1;
        return;
      end
      // reading: table 3 does not exist, so the write is ignored.
      if (table_index == 2'd3) return;
      tables[table_index][{~bank, node}] = stage;
      table_known[table_index][{~bank, node}] = 1;
    endfunction

    // reading: the command bits act in the order CLEAR, CAPTURE, UPDATE,
    // SWAP, each seeing the ownership left by the bits before it.
    function void write_control(logic [15:0] data);
      auto_update = data[CTRL_AUTO];
      if (data[CTRL_CLEAR]) begin
        refused = 0;
        aborted = 0;
        skipped = 0;
        swapped = 0;
      end
      if (data[CTRL_CAPTURE]) begin
        if (owned()) begin
          refused = 1;
        end else if (obs_reset_held) begin
          aborted = 1;
          captured = 0;
        end else begin
          captured = 0;
          capturing = 1;
          capture_remaining = CAPTURE_SLOTS;
          capture_index = 0;
        end
      end
      // a command taken with CAPTURE or UPDATE in the same word refuses the
      // later ones, also when it was ended at once
      if (data[CTRL_UPDATE]) begin
        if (owned() || data[CTRL_CAPTURE]) refused = 1;
        else if (obs_reset_held) aborted = 1;
        else begin
          begin_update();
          // UPDATE_CYCLES counts the command's own slot
          update_slots = 1;
        end
      end
      if (data[CTRL_SWAP]) begin
        if (owned() || data[CTRL_CAPTURE] || data[CTRL_UPDATE]) refused = 1;
        else bank = ~bank;
      end
    endfunction

  endclass

endpackage
