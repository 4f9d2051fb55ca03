  // clocks
  real dp_period_ns = 0.888889;
  real obs_period_ns = 1.777778;
  real obs_phase_ns = 0.3137;
  bit dp_running = 1'b1;
  bit obs_running = 1'b1;
  int unsigned run_seed = 1;
  real watchdog_ns = 60000.0;

  // Wire delays of the crossing nets into the synchronizers, in ns. They
  // act only where crossing_tb wraps the bench, which then also counts the
  // synchronizer samples that they change.
  real obs_reset_delay_ns = 0.0;
  real done_delay_ns = 0.0;
  real dp_reset_delay_ns = 0.0;
  real request_delay_ns = 0.0;
  bit delays_applied = 1'b0;
  int late_samples = 0;

  // test modes: no slot in shift, and a slot for each expected capture
  // pulse, as the select registers of the controllers would see the pins
  bit dp_select = 1'b0;
  bit obs_select = 1'b0;
  bit scan_running = 1'b0;
  bit scan_idle = 1'b1;
  real scan_period_ns = 10.0;
  bit dp_capture_armed = 1'b0;
  bit obs_capture_armed = 1'b0;
  int dp_capture_edges = 0;
  int obs_capture_edges = 0;
  int dp_pulses_expected = 0;
  int obs_pulses_expected = 0;

  event test_change;
  logic test_mode_level = 1'b0;
  logic scan_en_level = 1'b0;
  logic capture_select_level = 1'b0;
  realtime obs_edge_time = 0.0;
  realtime last_dp_edge = 0.0;
  realtime dp_fall_time = 0.0;
  realtime obs_fall_time = 0.0;

  event clocks_start;
  event reset_change;
  logic reset_dp_level = 1'b0;
  logic reset_obs_level = 1'b0;

  int error_count = 0;
  int mismatch_count = 0;
  int failures_shown = 0;
  int mismatch_limit = 12;

  // slot log, indexed by clk_dp edge
  localparam int LOG_SIZE = 1 << 17;

  typedef struct packed {
    logic valid;
    logic user;
    logic [41:0] data;
  } slot_word_t;

  typedef struct packed {
    logic car_valid;
    logic [27:0] car;
    logic pk1_valid;
    logic [27:0] pk1;
    logic pk2_valid;
    logic [27:0] pk2;
    logic sts_valid;
    logic [7:0] sts;
  } port_word_t;

  slot_word_t queued_slots [$];
  int queued_sequence [$];
  int queued_mark [$];
  int mark_count = 0;
  int mark_slot [int];

  slot_word_t in_log [LOG_SIZE];
  int in_sequence [LOG_SIZE];
  bit in_accepted [LOG_SIZE];
  int in_epoch [LOG_SIZE];
  port_word_t out_log [LOG_SIZE];
  int out_epoch [LOG_SIZE];
  int out_reset_age [LOG_SIZE];

  int edge_count = 0;
  int reset_epoch = 0;
  int edges_since_reset = 0;
  logic [2:0] reset_history = '0;
  event slot_tick;

  // read responses, by ticket number
  int read_sequence = 0;
  logic [7:0] response [int];
  int response_slot [int];
  int request_slot [int];

  // drive activity seen at the ports
  longint drive_count [3];

  // scoreboard: every accepted slot steps the model, every cycle is compared
  dse_stream_model model = new();

  int next_check = 0;
  int check_hold = 32'h7fffffff;
  int model_epoch = -1;
  int last_stepped = -1;
  longint drives_checked = 0;
  longint reads_checked = 0;

  slot_out_t expect_drive [LOG_SIZE];
  bit expect_drive_set [LOG_SIZE];
  int expect_drive_epoch [LOG_SIZE];
  logic [7:0] expect_sts [LOG_SIZE];
  bit expect_sts_known [LOG_SIZE];
  bit expect_sts_set [LOG_SIZE];
  logic [7:0] expect_sts_mask [LOG_SIZE];
  int expect_sts_epoch [LOG_SIZE];

  // events the model cannot time by itself, placed before a slot
  bit capture_done_at [int];
  bit obs_reset_at [int];
  // 1 from a slot in which the clk_dp side sees rst_obs_n, 0 from the release
  bit obs_hold_at [int];
  int observation_at [int];
  // 0 where the swap is known only within a few slots
  bit update_done_at [int];
  logic [7:0] status_mask_at [int];
  logic [63:0] observation_windows [$][256];

  // Data of a cycle with tvalid low is judged only once the pipeline has
  // run this long after a reset, because datapath registers are not reset.
  localparam int FLUSH_CYCLES = 24;

  // observation stream
  typedef enum int {OBS_AMPLIFIER, OBS_PATTERN, OBS_SILENT} obs_source_t;

  localparam int SENT_SIZE = 1 << 14;

  dse_pa_model amplifier = new();
  obs_source_t obs_source = OBS_AMPLIFIER;
  complex16_t obs_fifo [$];
  int obs_fifo_cycle [$];
  int sent_cycle [SENT_SIZE];
  int obs_word_count = 0;
  int obs_pattern = 0;
  int obs_invalid_every = 0;
  int obs_silent_words = 0;
  logic [63:0] sent_word [SENT_SIZE];
  realtime sent_time [SENT_SIZE];

  // Find a captured window among the words sent after a time. The first
  // match wins; a run whose words repeat gives the same window either way.
  int located_word;

  // register map
  localparam logic [15:0] BP_BASE = 16'h0000;
  localparam logic [15:0] RW_BASE = 16'h0040;
  localparam logic [15:0] PK1_BASE = 16'h00a0;
  localparam logic [15:0] PK2_BASE = 16'h00a8;
  localparam logic [15:0] STAGE_BASE = 16'h00c0;
  localparam logic [15:0] TABLE_BASE = 16'h1000;
  localparam logic [15:0] REF_BASE = 16'h2000;
  localparam logic [15:0] OBS_BASE = 16'h3000;

  localparam logic [15:0] CAPTURE = 16'h0001;
  localparam logic [15:0] UPDATE = 16'h0002;
  localparam logic [15:0] AUTO = 16'h0004;
  localparam logic [15:0] SWAP = 16'h0008;
  localparam logic [15:0] CLEAR = 16'h0010;

  localparam int ST_BANK = 0;
  localparam int ST_CAPTURING = 1;
  localparam int ST_UPDATING = 2;
  localparam int ST_CAPTURED = 3;
  localparam int ST_REFUSED = 4;
  localparam int ST_ABORTED = 5;
  localparam int ST_SKIPPED = 6;
  localparam int ST_SWAPPED = 7;

  typedef logic [63:0] image_t [3][32];
  typedef logic [63:0] window_t [256];

  // breakpoints: wide segments at low envelope, narrow near full scale
  logic [13:0] setup_bp [32];
  logic [15:0] setup_rw [32];

  // Multitone baseband with a Rayleigh-like envelope. The envelope input is
  // twice the magnitude, so full scale 16383 is reached at |x| = 8192.
  real tone_frequency [7];
  real tone_phase [7];
  real tone_amplitude = 2900.0;
  longint tone_time = 0;

  // shapes of the sample stream
  typedef enum int {SHAPE_TONES, SHAPE_MIXED, SHAPE_ENDS, SHAPE_STARVE, SHAPE_RAMP, SHAPE_LEVELS} shape_t;

  shape_t stream_shape = SHAPE_TONES;
  real tone_bandwidth = 0.2;
  int starve_low = 0;
  int starve_high = 0;
  int starve_allow = 0;

  // Keep the stream full while a run waits: top the queue up every slot.
  bit stream_on = 1'b0;

  // common steps

  int lag_nominal = 15;
  int obs_delay = 2;
  image_t image_a;
  image_t image_b;

  // Capture with the stream either full of samples or empty. Returns the
  // trigger slot and the slot of the first STATUS read that saw CAPTURED.
  realtime trigger_time;
  int capture_trigger;
  int true_lag;
