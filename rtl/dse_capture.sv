module dse_capture (
    input  logic        clock,
    input  logic        reset,

    input  logic        capture_active,
    input  logic [31:0] entry,
    input  logic        entry_mark,
    output logic        reference_done,

    input  logic        solver_reference_read,
    input  logic [7:0]  solver_reference_address,
    input  logic [1:0]  solver_observation_read,
    input  logic [6:0]  solver_observation_address0,
    input  logic [6:0]  solver_observation_address1,
    input  logic        window_read_reference,
    input  logic        window_read_observation,
    input  logic [7:0]  window_address,

    output logic        reference_ce,
    output logic        reference_we,
    output logic [7:0]  reference_address,
    output logic [63:0] reference_wdata,
    output logic [1:0]  observation_read,
    output logic [6:0]  observation_address0,
    output logic [6:0]  observation_address1
);

    // recording skips the marked slot and keeps the next 512
    logic        recording;
    logic [8:0]  slot_count;
    logic [31:0] even_entry;
    logic        write_pending;
    logic [7:0]  write_address;

    always_ff @(posedge clock) begin
        if (reset || !capture_active) begin
            recording <= 1'b0;
            write_pending <= 1'b0;
            reference_done <= 1'b0;
        end else begin
            write_pending <= recording & slot_count[0];
            reference_done <= recording & (slot_count == 9'd511);
            if (entry_mark && !recording) begin
                recording <= 1'b1;
            end else if (slot_count == 9'd511) begin
                recording <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!recording) begin
            slot_count <= 9'd0;
        end else begin
            slot_count <= slot_count + 9'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (recording && !slot_count[0]) begin
            even_entry <= entry;
        end
        if (recording && slot_count[0]) begin
            reference_wdata <= {entry, even_entry};
            write_address <= slot_count[8:1];
        end
    end

    // memory ports, where recording, solver reads and window reads never overlap
    assign reference_ce = write_pending | solver_reference_read | window_read_reference;
    assign reference_we = write_pending;

    always_comb begin
        if (write_pending) begin
            reference_address = write_address;
        end else if (solver_reference_read) begin
            reference_address = solver_reference_address;
        end else begin
            reference_address = window_address;
        end
    end

    assign observation_read[0] = solver_observation_read[0] | (window_read_observation & ~window_address[7]);
    assign observation_read[1] = solver_observation_read[1] | (window_read_observation & window_address[7]);
    assign observation_address0 = solver_observation_read[0] ? solver_observation_address0 : window_address[6:0];
    assign observation_address1 = solver_observation_read[1] ? solver_observation_address1 : window_address[6:0];

endmodule
