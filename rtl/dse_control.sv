module dse_control (
    input  logic        clock,
    input  logic        reset,

    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    input  logic        s_axis_read,

    input  logic        ctrl_write,
    input  logic [4:0]  ctrl_data,
    input  logic        table_write,
    input  logic [1:0]  table_write_select,
    input  logic [4:0]  table_write_node,
    input  logic        capture_read,
    input  logic [7:0]  observation_delay,

    output logic        owned,
    output logic        bank,
    output logic        auto_update,
    output logic [15:0] status,
    output logic        capture_mark,
    output logic        capture_active,
    input  logic        reference_done,

    output logic        request_toggle,
    output logic [7:0]  observation_delay_held,
    input  logic        done_toggle,
    input  logic        observation_reset,

    output logic        update_start,
    output logic        update_abort,
    input  logic        update_done,
    input  logic        update_skipped,
    input  logic        swap_request,

    output logic [2:0]  config_write_enable,
    output logic [5:0]  config_write_address,
    output logic        copy_write,
    output logic [1:0]  copy_write_select,

    output logic        enable_config,
    output logic        enable_sample,
    output logic        enable_solver
);

    localparam logic [4:0] SAMPLE_DRAIN = 5'd18;
    localparam int CLEAR_EDGES = 8;

    // crossings from clk_obs
    logic observation_reset_seen;
    logic handshake_reset;
    logic done_synced;
    logic done_seen;
    logic done_event;

    // Neither synchronizer is cleared. The clk_obs reset must be seen while
    // this side is itself in reset, and a cleared toggle synchronizer would
    // show a change at the release.
    dse_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk      (clock),
        .clear    (1'b0),
        .data_in  (observation_reset),
        .data_out (observation_reset_seen)
    );

    assign handshake_reset = reset | observation_reset_seen;

    dse_sync #(
        .WIDTH (1)
    ) u_done_sync (
        .clk      (clock),
        .clear    (1'b0),
        .data_in  (done_toggle),
        .data_out (done_synced)
    );

    // the seen value follows the toggle through either reset, so a done toggle
    // that the clk_obs reset clears is no event
    always_ff @(posedge clock) begin
        done_seen <= done_synced;
    end

    assign done_event = (done_synced ^ done_seen) & ~handshake_reset;

    // commands of one word act in the order CLEAR, CAPTURE, UPDATE, SWAP
    logic capturing;
    logic updating;
    logic auto_pending;
    logic capture_request;
    logic capture_accept;
    logic update_request;
    logic update_accept;
    logic capture_start;
    logic update_begin;
    logic swap_request_host;
    logic swap_accept;
    logic table_write_accept;
    logic capture_read_accept;
    logic refused_now;

    assign owned = capturing | updating | auto_pending;
    assign capture_request = ctrl_write & ctrl_data[0];
    assign update_request = ctrl_write & ctrl_data[1];
    assign swap_request_host = ctrl_write & ctrl_data[3];
    assign capture_accept = capture_request & ~owned;
    assign update_accept = update_request & ~owned & ~capture_request;
    assign swap_accept = swap_request_host & ~owned & ~capture_request & ~update_request;
    assign table_write_accept = table_write & ~owned;
    assign capture_read_accept = capture_read & ~owned;
    assign refused_now = (capture_request & ~capture_accept)
                       | (update_request & ~update_accept)
                       | (swap_request_host & ~swap_accept)
                       | (table_write & owned)
                       | (capture_read & owned);

    // a command that the clk_obs reset ends in its own slot starts nothing
    assign capture_start = capture_accept & ~observation_reset_seen;
    assign update_begin = update_accept & ~observation_reset_seen;
    assign capture_mark = capture_start;

    // capture
    logic observation_done;
    logic reference_complete;
    logic capture_complete;
    logic abort;
    logic captured;

    assign capture_complete = capturing & (observation_done | done_event) & (reference_complete | reference_done);
    // A command taken in the last cycle of the observation reset would
    // toggle no request, so it is ended at once like one already running.
    assign abort = observation_reset_seen & (owned | capture_accept | update_accept);

    always_ff @(posedge clock) begin
        if (capture_start) begin
            observation_delay_held <= observation_delay;
        end
    end

    // The request toggle keeps its level for the first seven edges of a reset
    // and is cleared at the eighth, when the clk_obs side is sure to see the
    // reset. Cleared at once, it could reach that side ahead of the reset and
    // start a capture.
    logic [CLEAR_EDGES-2:0] reset_edges;

    always_ff @(posedge clock) begin
        if (reset) begin
            reset_edges <= {reset_edges[CLEAR_EDGES-3:0], 1'b1};
        end else begin
            reset_edges <= '0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            if (reset_edges[CLEAR_EDGES-2]) begin
                request_toggle <= 1'b0;
            end
        end else if (capture_start) begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            capturing <= 1'b0;
            observation_done <= 1'b0;
            reference_complete <= 1'b0;
            captured <= 1'b0;
            auto_pending <= 1'b0;
        end else begin
            if (abort || capture_complete) begin
                capturing <= 1'b0;
            end else if (capture_accept) begin
                capturing <= 1'b1;
            end
            if (capture_start) begin
                observation_done <= 1'b0;
                reference_complete <= 1'b0;
            end else begin
                observation_done <= observation_done | (capturing & done_event);
                reference_complete <= reference_complete | (capturing & reference_done);
            end
            if (observation_reset_seen || capture_start) begin
                captured <= 1'b0;
            end else if (capture_complete) begin
                captured <= 1'b1;
            end
            auto_pending <= capture_complete & auto_update & ~abort;
        end
    end

    assign capture_active = capturing;

    // update
    always_ff @(posedge clock) begin
        if (reset) begin
            updating <= 1'b0;
            update_start <= 1'b0;
            update_abort <= 1'b0;
        end else begin
            update_start <= (update_accept | auto_pending) & ~abort;
            update_abort <= abort & (updating | update_start);
            if (abort || update_done) begin
                updating <= 1'b0;
            end else if (update_accept || auto_pending) begin
                updating <= 1'b1;
            end
        end
    end

    // bank, sticky bits and the update count
    logic       refused;
    logic       aborted;
    logic       skipped;
    logic       swapped;
    logic [7:0] updates;
    logic       swap_from_update;

    assign swap_from_update = updating & swap_request;

    always_ff @(posedge clock) begin
        if (reset) begin
            bank <= 1'b0;
            auto_update <= 1'b0;
            refused <= 1'b0;
            aborted <= 1'b0;
            skipped <= 1'b0;
            swapped <= 1'b0;
            updates <= 8'd0;
        end else begin
            if (swap_accept || swap_from_update) begin
                bank <= ~bank;
            end
            if (ctrl_write) begin
                auto_update <= ctrl_data[2];
            end
            if (ctrl_write && ctrl_data[4]) begin
                refused <= refused_now;
                aborted <= abort;
                skipped <= updating & update_done & update_skipped;
                swapped <= swap_from_update;
            end else begin
                refused <= refused | refused_now;
                aborted <= aborted | abort;
                skipped <= skipped | (updating & update_done & update_skipped);
                swapped <= swapped | swap_from_update;
            end
            if (swap_from_update) begin
                updates <= updates + 8'd1;
            end
        end
    end

    assign status = {updates, swapped, skipped, aborted, refused, captured, updating, capturing, bank};

    // TABLE_WRITE goes to the shadow bank of the table named, and to the solver's copy of that bank
    always_ff @(posedge clock) begin
        if (reset) begin
            config_write_enable <= 3'b000;
            copy_write <= 1'b0;
        end else begin
            config_write_enable[0] <= table_write_accept & (table_write_select == 2'd0);
            config_write_enable[1] <= table_write_accept & (table_write_select == 2'd1);
            config_write_enable[2] <= table_write_accept & (table_write_select == 2'd2);
            copy_write <= table_write_accept & (table_write_select != 2'd3);
        end
    end

    always_ff @(posedge clock) begin
        if (table_write_accept) begin
            config_write_address <= {~bank, table_write_node};
            copy_write_select <= table_write_select;
        end
    end

    // root-gate enables, each loaded one edge ahead of the branch edge that it opens
    logic [4:0] sample_count;
    logic [4:0] sample_count_next;
    logic       solver_work_next;
    logic       solver_work;
    logic       solver_work_delayed;

    always_comb begin
        if (s_axis_tvalid) begin
            sample_count_next = SAMPLE_DRAIN;
        end else if (sample_count != 5'd0) begin
            sample_count_next = sample_count - 5'd1;
        end else begin
            sample_count_next = 5'd0;
        end
    end

    assign solver_work_next = capture_start
                            | (capturing & ~abort & ~capture_complete)
                            | (capture_complete & auto_update)
                            | update_begin
                            | (updating & ~update_done)
                            | capture_read_accept
                            | table_write_accept;

    always_ff @(posedge clock) begin
        if (reset) begin
            sample_count <= 5'd0;
            enable_sample <= 1'b0;
            enable_config <= 1'b0;
            solver_work <= 1'b0;
            solver_work_delayed <= 1'b0;
            enable_solver <= 1'b0;
        end else begin
            sample_count <= sample_count_next;
            enable_sample <= sample_count_next != 5'd0;
            enable_config <= s_axis_tvalid & s_axis_tuser & ~s_axis_read;
            solver_work <= solver_work_next;
            solver_work_delayed <= solver_work;
            enable_solver <= solver_work_next | solver_work | solver_work_delayed;
        end
    end

endmodule
