module dse_obs_capture (
    input  logic        clock_free,
    input  logic        clock_capture,
    input  logic        reset,

    input  logic        request_toggle,
    input  logic [7:0]  observation_delay,
    input  logic        datapath_reset,
    output logic        done_toggle,
    output logic        capture_enable,

    input  logic [63:0] obs_tdata,
    input  logic        obs_tvalid,

    output logic [1:0]  write_enable,
    output logic [6:0]  write_address,
    output logic [63:0] write_data
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        RECORD,
        FLUSH
    } state_t;

    localparam int CLEAR_EDGES = 4;

    // crossings from clk_dp, on synchronizers that no reset clears
    logic datapath_reset_seen;
    logic handshake_reset;
    logic request_synced;

    dse_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk      (clock_free),
        .clear    (1'b0),
        .data_in  (datapath_reset),
        .data_out (datapath_reset_seen)
    );

    assign handshake_reset = reset | datapath_reset_seen;

    dse_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clock_free),
        .clear    (1'b0),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    // capture sequence
    state_t     state;
    state_t     state_next;
    logic       request_seen;
    logic       start;
    logic [7:0] delay_count;
    logic [7:0] word_count;

    assign start = (request_synced ^ request_seen) & ~handshake_reset;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = (observation_delay == 8'd0) ? RECORD : WAIT;
                end
            end
            WAIT: begin
                if (delay_count == 8'd1) begin
                    state_next = RECORD;
                end
            end
            RECORD: begin
                if (word_count == 8'd255) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clock_free) begin
        if (handshake_reset) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    // In its own reset this side follows the request toggle, so a request
    // that the reset meets is dropped. While it sees the clk_dp reset, it
    // follows the toggle only down to 0. The toggle that this reset clears
    // then gives no start, and a request sent after the release still gives
    // one, even when it arrives before this side sees the release.
    always_ff @(posedge clock_free) begin
        if (reset) begin
            request_seen <= request_synced;
        end else if (datapath_reset_seen) begin
            request_seen <= request_seen & request_synced;
        end else if (state == IDLE) begin
            request_seen <= request_synced;
        end
    end

    // The done toggle keeps its level for the first three edges of a reset and
    // is cleared at the fourth, when the clk_dp side is sure to see the reset.
    logic [CLEAR_EDGES-2:0] reset_edges;

    always_ff @(posedge clock_free) begin
        if (reset) begin
            reset_edges <= {reset_edges[CLEAR_EDGES-3:0], 1'b1};
        end else begin
            reset_edges <= '0;
        end
    end

    always_ff @(posedge clock_free) begin
        if (reset) begin
            if (reset_edges[CLEAR_EDGES-2]) begin
                done_toggle <= 1'b0;
            end
        end else if (state == FLUSH && !datapath_reset_seen) begin
            done_toggle <= ~done_toggle;
        end
    end

    // a write still pending when the handshake is reset gets one more edge to clear it
    always_ff @(posedge clock_free) begin
        if (reset) begin
            capture_enable <= 1'b0;
        end else if (datapath_reset_seen) begin
            capture_enable <= write_enable != 2'b00;
        end else begin
            capture_enable <= (state_next != IDLE) | (write_enable != 2'b00);
        end
    end

    // the delay is held on the clk_dp side from request to done, so it is read only once the request is seen
    always_ff @(posedge clock_free) begin
        if (state == IDLE && start) begin
            delay_count <= observation_delay;
        end else if (state == WAIT) begin
            delay_count <= delay_count - 8'd1;
        end
    end

    always_ff @(posedge clock_free) begin
        if (state == RECORD) begin
            word_count <= word_count + 8'd1;
        end else begin
            word_count <= 8'd0;
        end
    end

    // observation words, on the capture branch
    always_ff @(posedge clock_capture) begin
        write_data <= obs_tvalid ? obs_tdata : 64'd0;
        write_address <= word_count[6:0];
    end

    always_ff @(posedge clock_capture) begin
        if (reset || state != RECORD) begin
            write_enable <= 2'b00;
        end else begin
            write_enable <= {word_count[7], ~word_count[7]};
        end
    end

endmodule
