module charleston (
    input  logic        clk_dp,
    input  logic        clk_obs,
    input  logic        rst_dp_n,
    input  logic        rst_obs_n,

    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        test_capture_sel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out,

    input  logic [41:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    output logic [7:0]  sts_tdata,
    output logic        sts_tvalid,

    output logic [27:0] drv_car_tdata,
    output logic        drv_car_tvalid,
    output logic [27:0] drv_pk1_tdata,
    output logic        drv_pk1_tvalid,
    output logic [27:0] drv_pk2_tdata,
    output logic        drv_pk2_tvalid,

    input  logic [63:0] obs_tdata,
    input  logic        obs_tvalid
);

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

    // clk_dp clock controller and reset
    logic       clock_free;
    logic       clock_config;
    logic       clock_sample;
    logic       clock_solver;
    logic       reset_dp;
    logic       reset_dp_async_n;
    logic       enable_config;
    logic       enable_sample;
    logic       enable_solver;

    dse_occ #(
        .BRANCHES (4)
    ) u_occ_dp (
        .clock          (clk_dp),
        .scan_clock     (scan_clk),
        .test_mode      (test_mode),
        .scan_enable    (scan_en),
        .capture_select (~test_capture_sel),
        .branch_enable  ({enable_solver, enable_sample, enable_config, 1'b1}),
        .domain_reset   (reset_dp),
        .branch_clock   ({clock_solver, clock_sample, clock_config, clock_free})
    );

    dse_reset_sync u_rst_dp (
        .clk           (clock_free),
        .reset_in_n    (rst_dp_n),
        .reset         (reset_dp),
        .reset_async_n (reset_dp_async_n)
    );

    // clk_obs clock controller and reset
    logic clock_obs_free;
    logic clock_obs_capture;
    logic reset_obs;
    logic capture_enable;

    dse_occ #(
        .BRANCHES (2)
    ) u_occ_obs (
        .clock          (clk_obs),
        .scan_clock     (scan_clk),
        .test_mode      (test_mode),
        .scan_enable    (scan_en),
        .capture_select (test_capture_sel),
        .branch_enable  ({capture_enable, 1'b1}),
        .domain_reset   (reset_obs),
        .branch_clock   ({clock_obs_capture, clock_obs_free})
    );

    dse_reset_sync u_rst_obs (
        .clk           (clock_obs_free),
        .reset_in_n    (rst_obs_n),
        .reset         (reset_obs),
        /* verilator lint_off PINCONNECTEMPTY */
        .reset_async_n ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // ingress
    logic         sample_valid;
    logic [41:0]  slot_data;
    logic         ctrl_write;
    logic [4:0]   ctrl_data;
    logic         table_write;
    logic [1:0]   table_write_select;
    logic [4:0]   table_write_node;
    logic         table_read;
    logic [5:0]   table_read_address;
    logic         coef_write;
    logic         coef_branch;
    logic [1:0]   coef_index;
    logic         capture_read;
    logic         owned;
    logic         auto_update;
    logic [15:0]  status;
    logic [15:0]  update_cycles;
    logic [447:0] breakpoints;
    logic [511:0] reciprocal_widths;
    logic [7:0]   observation_delay;
    logic [5:0]   lag_nominal;
    logic [3:0]   sweeps;
    logic [15:0]  loading;
    logic [15:0]  energy_floor;
    logic [9:0]   count_min;
    logic [15:0]  reference_floor;
    logic [15:0]  target_i;
    logic [15:0]  target_q;
    logic [3:0]   dependence_shift;
    logic [63:0]  pk1_coef;
    logic [63:0]  pk2_coef;
    logic [63:0]  stage_word;
    logic [63:0]  car_table_word;
    logic [63:0]  pk1_table_word;
    logic [63:0]  pk2_table_word;
    logic         window_read_reference;
    logic         window_read_observation;
    logic [7:0]   window_address;
    logic [63:0]  reference_rdata;
    logic [63:0]  observation_rdata0;
    logic [63:0]  observation_rdata1;

    dse_ingress u_ingress (
        .clock_free              (clock_free),
        .clock_config            (clock_config),
        .clock_sample            (clock_sample),
        .reset                   (reset_dp),
        .reset_async_n           (reset_dp_async_n),
        .s_axis_tdata            (s_axis_tdata),
        .s_axis_tvalid           (s_axis_tvalid),
        .s_axis_tuser            (s_axis_tuser),
        .sts_tdata               (sts_tdata),
        .sts_tvalid              (sts_tvalid),
        .sample_valid            (sample_valid),
        .slot_data               (slot_data),
        .ctrl_write              (ctrl_write),
        .ctrl_data               (ctrl_data),
        .table_write             (table_write),
        .table_write_select      (table_write_select),
        .table_write_node        (table_write_node),
        .table_read              (table_read),
        .table_read_address      (table_read_address),
        .coef_write              (coef_write),
        .coef_branch             (coef_branch),
        .coef_index              (coef_index),
        .capture_read            (capture_read),
        .owned                   (owned),
        .auto_update             (auto_update),
        .status                  (status),
        .update_cycles           (update_cycles),
        .breakpoints             (breakpoints),
        .reciprocal_widths       (reciprocal_widths),
        .observation_delay       (observation_delay),
        .lag_nominal             (lag_nominal),
        .sweeps                  (sweeps),
        .loading                 (loading),
        .energy_floor            (energy_floor),
        .count_min               (count_min),
        .reference_floor         (reference_floor),
        .target_i                (target_i),
        .target_q                (target_q),
        .dependence_shift        (dependence_shift),
        .pk1_coef                (pk1_coef),
        .pk2_coef                (pk2_coef),
        .stage_word              (stage_word),
        .car_table_word          (car_table_word),
        .pk1_table_word          (pk1_table_word),
        .pk2_table_word          (pk2_table_word),
        .window_read_reference   (window_read_reference),
        .window_read_observation (window_read_observation),
        .window_address          (window_address),
        .reference_rdata         (reference_rdata),
        .observation_rdata0      (observation_rdata0),
        .observation_rdata1      (observation_rdata1)
    );

    // control
    logic        bank;
    logic        capture_mark;
    logic        capture_active;
    logic        reference_done;
    logic        request_toggle;
    logic [7:0]  observation_delay_held;
    logic        done_toggle;
    logic        update_start;
    logic        update_abort;
    logic        update_done;
    logic        update_skipped;
    logic        swap_request;
    logic [2:0]  config_write_enable;
    logic [5:0]  config_write_address;
    logic        copy_write;
    logic [1:0]  copy_write_select;

    dse_control u_control (
        .clock                  (clock_free),
        .reset                  (reset_dp),
        .s_axis_tvalid          (s_axis_tvalid),
        .s_axis_tuser           (s_axis_tuser),
        .s_axis_read            (s_axis_tdata[32]),
        .ctrl_write             (ctrl_write),
        .ctrl_data              (ctrl_data),
        .table_write            (table_write),
        .table_write_select     (table_write_select),
        .table_write_node       (table_write_node),
        .capture_read           (capture_read),
        .observation_delay      (observation_delay),
        .owned                  (owned),
        .bank                   (bank),
        .auto_update            (auto_update),
        .status                 (status),
        .capture_mark           (capture_mark),
        .capture_active         (capture_active),
        .reference_done         (reference_done),
        .request_toggle         (request_toggle),
        .observation_delay_held (observation_delay_held),
        .done_toggle            (done_toggle),
        .observation_reset      (reset_obs),
        .update_start           (update_start),
        .update_abort           (update_abort),
        .update_done            (update_done),
        .update_skipped         (update_skipped),
        .swap_request           (swap_request),
        .config_write_enable    (config_write_enable),
        .config_write_address   (config_write_address),
        .copy_write             (copy_write),
        .copy_write_select      (copy_write_select),
        .enable_config          (enable_config),
        .enable_sample          (enable_sample),
        .enable_solver          (enable_solver)
    );

    // segment finder
    logic        table_read_enable;
    logic [5:0]  table_address;
    logic [13:0] offset;
    logic [27:0] sample_apply;
    logic        valid_round;
    logic        valid_drive;
    logic [1:0]  coef_write_enable;
    logic [1:0]  coef_write_index;
    logic [15:0] coef_write_data;
    logic [31:0] capture_entry;
    logic        capture_entry_mark;

    dse_segment u_segment (
        .clock              (clock_sample),
        .reset              (reset_dp),
        .sample_valid       (sample_valid),
        .slot_data          (slot_data),
        .table_read         (table_read),
        .table_read_address (table_read_address),
        .coef_write         (coef_write),
        .coef_branch        (coef_branch),
        .coef_index         (coef_index),
        .capture_mark       (capture_mark),
        .bank               (bank),
        .breakpoints        (breakpoints),
        .reciprocal_widths  (reciprocal_widths),
        .table_read_enable  (table_read_enable),
        .table_address      (table_address),
        .offset             (offset),
        .sample_apply       (sample_apply),
        .valid_round        (valid_round),
        .valid_drive        (valid_drive),
        .coef_write_enable  (coef_write_enable),
        .coef_write_index   (coef_write_index),
        .coef_write_data    (coef_write_data),
        .capture_entry      (capture_entry),
        .capture_entry_mark (capture_entry_mark)
    );

    // branches
    logic        car_write_enable;
    logic [5:0]  car_write_address;
    logic [63:0] car_write_data;
    logic        pk1_write_enable;
    logic [5:0]  pk1_write_address;
    logic [63:0] pk1_write_data;
    logic        pk2_write_enable;
    logic [5:0]  pk2_write_address;
    logic [63:0] pk2_write_data;

    dse_branch #(
        .PEAKING (1'b0)
    ) u_car (
        .clock_sample         (clock_sample),
        .clock_solver         (clock_solver),
        .reset                (reset_dp),
        .reset_async_n        (reset_dp_async_n),
        .table_read_enable    (table_read_enable),
        .table_address        (table_address),
        .solver_write_enable  (car_write_enable),
        .solver_write_address (car_write_address),
        .solver_write_data    (car_write_data),
        .config_write_enable  (config_write_enable[0]),
        .config_write_address (config_write_address),
        .config_write_data    (stage_word),
        .offset               (offset),
        .sample               (sample_apply),
        .valid_round          (valid_round),
        .valid_drive          (valid_drive),
        .coef_write_enable    (1'b0),
        .coef_write_index     (2'd0),
        .coef_write_data      (16'd0),
        .table_word           (car_table_word),
        .drive_tdata          (drv_car_tdata),
        .drive_tvalid         (drv_car_tvalid)
    );

    dse_branch #(
        .PEAKING (1'b1)
    ) u_pk1 (
        .clock_sample         (clock_sample),
        .clock_solver         (clock_solver),
        .reset                (reset_dp),
        .reset_async_n        (reset_dp_async_n),
        .table_read_enable    (table_read_enable),
        .table_address        (table_address),
        .solver_write_enable  (pk1_write_enable),
        .solver_write_address (pk1_write_address),
        .solver_write_data    (pk1_write_data),
        .config_write_enable  (config_write_enable[1]),
        .config_write_address (config_write_address),
        .config_write_data    (stage_word),
        .offset               (offset),
        .sample               (sample_apply),
        .valid_round          (valid_round),
        .valid_drive          (valid_drive),
        .coef_write_enable    (coef_write_enable[0]),
        .coef_write_index     (coef_write_index),
        .coef_write_data      (coef_write_data),
        .table_word           (pk1_table_word),
        .drive_tdata          (drv_pk1_tdata),
        .drive_tvalid         (drv_pk1_tvalid)
    );

    dse_branch #(
        .PEAKING (1'b1)
    ) u_pk2 (
        .clock_sample         (clock_sample),
        .clock_solver         (clock_solver),
        .reset                (reset_dp),
        .reset_async_n        (reset_dp_async_n),
        .table_read_enable    (table_read_enable),
        .table_address        (table_address),
        .solver_write_enable  (pk2_write_enable),
        .solver_write_address (pk2_write_address),
        .solver_write_data    (pk2_write_data),
        .config_write_enable  (config_write_enable[2]),
        .config_write_address (config_write_address),
        .config_write_data    (stage_word),
        .offset               (offset),
        .sample               (sample_apply),
        .valid_round          (valid_round),
        .valid_drive          (valid_drive),
        .coef_write_enable    (coef_write_enable[1]),
        .coef_write_index     (coef_write_index),
        .coef_write_data      (coef_write_data),
        .table_word           (pk2_table_word),
        .drive_tdata          (drv_pk2_tdata),
        .drive_tvalid         (drv_pk2_tvalid)
    );

    // reference capture and the clk_dp ports of the capture memories
    logic        solver_reference_read;
    logic [7:0]  solver_reference_address;
    logic [1:0]  solver_observation_read;
    logic [6:0]  solver_observation_address0;
    logic [6:0]  solver_observation_address1;
    logic        reference_ce;
    logic        reference_we;
    logic [7:0]  reference_address;
    logic [63:0] reference_wdata;
    logic [1:0]  observation_read;
    logic [6:0]  observation_address0;
    logic [6:0]  observation_address1;

    dse_capture u_capture (
        .clock                       (clock_solver),
        .reset                       (reset_dp),
        .capture_active              (capture_active),
        .entry                       (capture_entry),
        .entry_mark                  (capture_entry_mark),
        .reference_done              (reference_done),
        .solver_reference_read       (solver_reference_read),
        .solver_reference_address    (solver_reference_address),
        .solver_observation_read     (solver_observation_read),
        .solver_observation_address0 (solver_observation_address0),
        .solver_observation_address1 (solver_observation_address1),
        .window_read_reference       (window_read_reference),
        .window_read_observation     (window_read_observation),
        .window_address              (window_address),
        .reference_ce                (reference_ce),
        .reference_we                (reference_we),
        .reference_address           (reference_address),
        .reference_wdata             (reference_wdata),
        .observation_read            (observation_read),
        .observation_address0        (observation_address0),
        .observation_address1        (observation_address1)
    );

    dse_ref_ram u_ref_ram (
        .clk   (clock_solver),
        .ce    (reference_ce),
        .we    (reference_we),
        .addr  (reference_address),
        .wdata (reference_wdata),
        .rdata (reference_rdata)
    );

    // observation capture on clk_obs
    logic [1:0]  observation_write;
    logic [6:0]  observation_write_address;
    logic [63:0] observation_write_data;

    dse_obs_capture u_obs_capture (
        .clock_free        (clock_obs_free),
        .clock_capture     (clock_obs_capture),
        .reset             (reset_obs),
        .request_toggle    (request_toggle),
        .observation_delay (observation_delay_held),
        .datapath_reset    (reset_dp),
        .done_toggle       (done_toggle),
        .capture_enable    (capture_enable),
        .obs_tdata         (obs_tdata),
        .obs_tvalid        (obs_tvalid),
        .write_enable      (observation_write),
        .write_address     (observation_write_address),
        .write_data        (observation_write_data)
    );

    dse_obs_ram u_obs_ram0 (
        .rclk  (clock_solver),
        .ren   (observation_read[0]),
        .raddr (observation_address0),
        .rdata (observation_rdata0),
        .wclk  (clock_obs_capture),
        .wen   (observation_write[0]),
        .waddr (observation_write_address),
        .wdata (observation_write_data)
    );

    dse_obs_ram u_obs_ram1 (
        .rclk  (clock_solver),
        .ren   (observation_read[1]),
        .raddr (observation_address1),
        .rdata (observation_rdata1),
        .wclk  (clock_obs_capture),
        .wen   (observation_write[1]),
        .waddr (observation_write_address),
        .wdata (observation_write_data)
    );

    // solver
    dse_solver u_solver (
        .clk            (clock_solver),
        .rst_n          (~reset_dp),
        .update_start   (update_start),
        .abort          (update_abort),
        .active_bank    (bank),
        .lag_nominal    (lag_nominal),
        .sweeps         (sweeps),
        .loading        (loading),
        .energy_floor   (energy_floor),
        .count_min      (count_min),
        .ref_floor      (reference_floor),
        .target_i       (target_i),
        .target_q       (target_q),
        .dep_shift      (dependence_shift),
        .rw             (reciprocal_widths),
        .pk1_coef       (pk1_coef),
        .pk2_coef       (pk2_coef),
        /* verilator lint_off PINCONNECTEMPTY */
        .busy           (),
        /* verilator lint_on PINCONNECTEMPTY */
        .done           (update_done),
        .skipped        (update_skipped),
        .swap_request   (swap_request),
        .update_cycles  (update_cycles),
        .ref_rd_en      (solver_reference_read),
        .ref_rd_addr    (solver_reference_address),
        .ref_rd_data    (reference_rdata),
        .obs0_rd_en     (solver_observation_read[0]),
        .obs0_rd_addr   (solver_observation_address0),
        .obs0_rd_data   (observation_rdata0),
        .obs1_rd_en     (solver_observation_read[1]),
        .obs1_rd_addr   (solver_observation_address1),
        .obs1_rd_data   (observation_rdata1),
        .car_wr_en      (car_write_enable),
        .car_wr_addr    (car_write_address),
        .car_wr_data    (car_write_data),
        .pk1_wr_en      (pk1_write_enable),
        .pk1_wr_addr    (pk1_write_address),
        .pk1_wr_data    (pk1_write_data),
        .pk2_wr_en      (pk2_write_enable),
        .pk2_wr_addr    (pk2_write_address),
        .pk2_wr_data    (pk2_write_data),
        .copy_wr_valid  (copy_write),
        .copy_wr_table  (copy_write_select),
        .copy_wr_bank   (config_write_address[5]),
        .copy_wr_node   (config_write_address[4:0]),
        .copy_wr_gain   (stage_word[31:0])
    );

endmodule
