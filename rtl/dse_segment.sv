module dse_segment (
    input  logic         clock,
    input  logic         reset,

    input  logic         sample_valid,
    input  logic [41:0]  slot_data,
    input  logic         table_read,
    input  logic [5:0]   table_read_address,
    input  logic         coef_write,
    input  logic         coef_branch,
    input  logic [1:0]   coef_index,
    input  logic         capture_mark,
    input  logic         bank,
    input  logic [447:0] breakpoints,
    input  logic [511:0] reciprocal_widths,

    output logic         table_read_enable,
    output logic [5:0]   table_address,
    output logic [13:0]  offset,
    output logic [27:0]  sample_apply,
    output logic         valid_round,
    output logic         valid_drive,
    output logic [1:0]   coef_write_enable,
    output logic [1:0]   coef_write_index,
    output logic [15:0]  coef_write_data,
    output logic [31:0]  capture_entry,
    output logic         capture_entry_mark
);

    // stage 2: compares
    logic [31:0] above_2;
    logic [13:0] envelope_2;
    logic [27:0] sample_2;
    logic        valid_2;
    logic        table_read_2;
    logic [5:0]  table_read_address_2;

    always_ff @(posedge clock) begin
        for (int j = 0; j < 32; j++) begin
            above_2[j] <= slot_data[41:28] >= breakpoints[14*j +: 14];
        end
        envelope_2 <= slot_data[41:28];
        sample_2 <= slot_data[27:0];
        table_read_address_2 <= table_read_address;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            valid_2 <= 1'b0;
            table_read_2 <= 1'b0;
        end else begin
            valid_2 <= sample_valid;
            table_read_2 <= table_read;
        end
    end

    // stage 3: priority encode, breakpoint and width of the segment, table address
    logic [31:0] higher_2;
    logic [31:0] select_2;
    logic [4:0]  node_2;
    logic [13:0] breakpoint_select_2;
    logic [15:0] width_select_2;

    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int j = 31; j >= 0; j--) begin
            higher_2[j] = seen;
            seen = seen | above_2[j];
        end
        select_2 = above_2 & ~higher_2;
        node_2 = 5'd0;
        breakpoint_select_2 = 14'd0;
        width_select_2 = 16'd0;
        for (int j = 0; j < 32; j++) begin
            if (select_2[j]) begin
                node_2 = node_2 | 5'(j);
            end
            breakpoint_select_2 = breakpoint_select_2 | ({14{select_2[j]}} & breakpoints[14*j +: 14]);
            width_select_2 = width_select_2 | ({16{select_2[j]}} & reciprocal_widths[16*j +: 16]);
        end
    end

    logic [4:0]  node_3;
    logic        below_3;
    logic        fraction_zero_3;
    logic [13:0] breakpoint_3;
    logic [15:0] width_3;
    logic [13:0] envelope_3;
    logic [27:0] sample_3;
    logic        valid_3;

    // below the range the node is 0 and the offset 0
    always_ff @(posedge clock) begin
        node_3 <= above_2[0] ? node_2 : 5'd0;
        below_3 <= ~above_2[0];
        fraction_zero_3 <= ~above_2[0] | above_2[31];
        breakpoint_3 <= breakpoint_select_2;
        width_3 <= width_select_2;
        envelope_3 <= envelope_2;
        sample_3 <= sample_2;
        table_address <= table_read_2 ? table_read_address_2 : {bank, above_2[0] ? node_2 : 5'd0};
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            valid_3 <= 1'b0;
            table_read_enable <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            table_read_enable <= valid_2 | table_read_2;
        end
    end

    // stage 4: offset
    logic [13:0] offset_4;
    logic [15:0] width_4;
    logic [4:0]  node_4;
    logic        fraction_zero_4;
    logic [27:0] sample_4;
    logic        valid_4;

    always_ff @(posedge clock) begin
        offset_4 <= below_3 ? 14'd0 : envelope_3 - breakpoint_3;
        width_4 <= width_3;
        node_4 <= node_3;
        fraction_zero_4 <= fraction_zero_3;
        sample_4 <= sample_3;
    end

    // stage 5: fraction partial products
    logic [22:0] fraction_low_5;
    logic [22:0] fraction_high_5;
    logic [4:0]  node_5;
    logic        fraction_zero_5;
    logic [27:0] sample_5;
    logic        valid_5;

    // each branch registers the offset itself, which keeps the multipliers' fan-out local
    assign offset = offset_4;

    always_ff @(posedge clock) begin
        fraction_low_5 <= width_4 * offset_4[6:0];
        fraction_high_5 <= width_4 * offset_4[13:7];
        node_5 <= node_4;
        fraction_zero_5 <= fraction_zero_4;
        sample_5 <= sample_4;
    end

    // stage 6: fraction product
    logic [29:9] fraction_product_6;
    logic [4:0]  node_6;
    logic        fraction_zero_6;
    logic [27:0] sample_6;
    logic        valid_6;

    always_ff @(posedge clock) begin
        fraction_product_6 <= 21'(({fraction_high_5, 7'd0} + 30'(fraction_low_5)) >> 9);
        node_6 <= node_5;
        fraction_zero_6 <= fraction_zero_5;
        sample_6 <= sample_5;
    end

    // stage 7: reference capture entry
    logic [6:0]  fraction_7bit_6;
    logic [9:0]  reference_i_6;
    logic [9:0]  reference_q_6;
    logic [27:0] sample_7;
    logic        valid_7;

    always_comb begin
        if (fraction_zero_6) begin
            fraction_7bit_6 = 7'd0;
        end else if (fraction_product_6[29:16] != 14'd0) begin
            fraction_7bit_6 = 7'h7f;
        end else begin
            fraction_7bit_6 = fraction_product_6[15:9];
        end
        reference_i_6 = reference_round(sample_6[13:0]);
        reference_q_6 = reference_round(sample_6[27:14]);
    end

    always_ff @(posedge clock) begin
        capture_entry <= valid_6 ? {reference_q_6, reference_i_6, fraction_7bit_6, node_6} : 32'd0;
        sample_7 <= sample_6;
    end

    // the sample for the gain apply is registered in each branch too
    logic        valid_8;

    assign sample_apply = sample_7;

    // stages 8 to 12: coefficient write data, carried in the sample field of its own slot
    logic [15:0] coef_data_8;
    logic [15:0] coef_data_9;
    logic [15:0] coef_data_10;
    logic [15:0] coef_data_11;

    always_ff @(posedge clock) begin
        coef_data_8 <= sample_7[15:0];
        coef_data_9 <= coef_data_8;
        coef_data_10 <= coef_data_9;
        coef_data_11 <= coef_data_10;
        coef_write_data <= coef_data_11;
    end

    // valid and marker pipeline
    logic [17:9]  valid_late;
    logic [11:2]  coef_write_stage;
    logic [11:2]  coef_branch_stage;
    logic [1:0]   coef_index_stage [11:2];
    logic [6:2]   capture_mark_stage;

    always_ff @(posedge clock) begin
        coef_branch_stage <= {coef_branch_stage[10:2], coef_branch};
        coef_index_stage[2] <= coef_index;
        for (int j = 3; j <= 11; j++) begin
            coef_index_stage[j] <= coef_index_stage[j-1];
        end
        coef_write_index <= coef_index_stage[11];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
            valid_late <= '0;
            coef_write_stage <= '0;
            coef_write_enable <= 2'b00;
            capture_mark_stage <= '0;
            capture_entry_mark <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            valid_8 <= valid_7;
            valid_late <= {valid_late[16:9], valid_8};
            coef_write_stage <= {coef_write_stage[10:2], coef_write};
            coef_write_enable <= {coef_write_stage[11] & coef_branch_stage[11], coef_write_stage[11] & ~coef_branch_stage[11]};
            capture_mark_stage <= {capture_mark_stage[5:2], capture_mark};
            capture_entry_mark <= capture_mark_stage[6];
        end
    end

    assign valid_round = valid_late[11];
    assign valid_drive = valid_late[17];

    function automatic logic [9:0] reference_round(input logic [13:0] value);
        logic [10:0] rounded;
        rounded = 11'(({value[13], value} + 15'd8) >> 4);
        if (rounded == 11'd512) begin
            return 10'h1ff;
        end
        return rounded[9:0];
    endfunction

endmodule
