module dse_ingress (
    input  logic         clock_free,
    input  logic         clock_config,
    input  logic         clock_sample,
    input  logic         reset,
    input  logic         reset_async_n,

    input  logic [41:0]  s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tuser,
    output logic [7:0]   sts_tdata,
    output logic         sts_tvalid,

    output logic         sample_valid,
    output logic [41:0]  slot_data,
    output logic         ctrl_write,
    output logic [4:0]   ctrl_data,
    output logic         table_write,
    output logic [1:0]   table_write_select,
    output logic [4:0]   table_write_node,
    output logic         table_read,
    output logic [5:0]   table_read_address,
    output logic         coef_write,
    output logic         coef_branch,
    output logic [1:0]   coef_index,
    output logic         capture_read,

    input  logic         owned,
    input  logic         auto_update,
    input  logic [15:0]  status,
    input  logic [15:0]  update_cycles,

    output logic [447:0] breakpoints,
    output logic [511:0] reciprocal_widths,
    output logic [7:0]   observation_delay,
    output logic [5:0]   lag_nominal,
    output logic [3:0]   sweeps,
    output logic [15:0]  loading,
    output logic [15:0]  energy_floor,
    output logic [9:0]   count_min,
    output logic [15:0]  reference_floor,
    output logic [15:0]  target_i,
    output logic [15:0]  target_q,
    output logic [3:0]   dependence_shift,
    output logic [63:0]  pk1_coef,
    output logic [63:0]  pk2_coef,
    output logic [63:0]  stage_word,

    input  logic [63:0]  car_table_word,
    input  logic [63:0]  pk1_table_word,
    input  logic [63:0]  pk2_table_word,
    output logic         window_read_reference,
    output logic         window_read_observation,
    output logic [7:0]   window_address,
    input  logic [63:0]  reference_rdata,
    input  logic [63:0]  observation_rdata0,
    input  logic [63:0]  observation_rdata1
);

    localparam logic [6:0] INDEX_CTRL          = 7'd64;
    localparam logic [6:0] INDEX_STATUS        = 7'd65;
    localparam logic [6:0] INDEX_OBS_DELAY     = 7'd66;
    localparam logic [6:0] INDEX_LAG_NOMINAL   = 7'd67;
    localparam logic [6:0] INDEX_SWEEPS        = 7'd68;
    localparam logic [6:0] INDEX_LOADING       = 7'd69;
    localparam logic [6:0] INDEX_ENERGY_FLOOR  = 7'd70;
    localparam logic [6:0] INDEX_COUNT_MIN     = 7'd71;
    localparam logic [6:0] INDEX_REF_FLOOR     = 7'd72;
    localparam logic [6:0] INDEX_TARGET_I      = 7'd73;
    localparam logic [6:0] INDEX_TARGET_Q      = 7'd74;
    localparam logic [6:0] INDEX_DEP_SHIFT     = 7'd75;
    localparam logic [6:0] INDEX_UPDATE_CYCLES = 7'd76;
    localparam logic [6:0] INDEX_TABLE_WRITE   = 7'd100;

    // input register, which accepts nothing while the domain is in reset
    logic        slot_valid;
    logic        slot_user;

    always_ff @(posedge clock_free) begin
        if (reset) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= s_axis_tvalid;
        end
    end

    always_ff @(posedge clock_free) begin
        slot_user <= s_axis_tuser;
        slot_data <= s_axis_tdata;
    end

    // configuration decode
    logic        config_read;
    logic        config_write;
    logic [15:0] address;
    logic [15:0] data;
    logic        register_space;
    logic [6:0]  index;
    logic        register_write;

    assign sample_valid = slot_valid & ~slot_user;
    assign config_read = slot_valid & slot_user & slot_data[32];
    assign config_write = slot_valid & slot_user & ~slot_data[32];
    assign address = slot_data[31:16];
    assign data = slot_data[15:0];
    assign register_space = address[15:8] == 8'h00;
    assign index = address[7:1];
    assign register_write = config_write & register_space;

    assign ctrl_write = register_write & (index == INDEX_CTRL);
    assign ctrl_data = data[4:0];
    assign table_write = register_write & (index == INDEX_TABLE_WRITE);
    assign table_write_select = data[6:5];
    assign table_write_node = data[4:0];
    assign coef_write = register_write & (index[6:3] == 4'b1010);
    assign coef_branch = index[2];
    assign coef_index = index[1:0];
    assign table_read = config_read & (address[15:11] == 5'b00010);
    assign table_read_address = {address[8], address[7:3]};

    logic reference_read;
    logic observation_read;

    assign reference_read = config_read & (address[15:11] == 5'b00100);
    assign observation_read = config_read & (address[15:11] == 5'b00110);
    assign capture_read = reference_read | observation_read;

    // register file
    logic [13:0] breakpoint [32];
    logic [15:0] reciprocal_width [32];
    logic [15:0] pk1 [4];
    logic [15:0] pk2 [4];
    logic [15:0] stage [4];

    always_ff @(posedge clock_config) begin
        if (reset) begin
            for (int j = 0; j < 32; j++) begin
                breakpoint[j] <= 14'd0;
                reciprocal_width[j] <= 16'd0;
            end
            observation_delay <= 8'd0;
            lag_nominal <= 6'd8;
            sweeps <= 4'd8;
            loading <= 16'h0100;
            energy_floor <= 16'h0010;
            count_min <= 10'd4;
            reference_floor <= 16'h0010;
            target_i <= 16'h4000;
            target_q <= 16'h0000;
            dependence_shift <= 4'd6;
            for (int j = 0; j < 4; j++) begin
                pk1[j] <= (j == 1) ? 16'h4000 : 16'h0000;
                pk2[j] <= (j == 1) ? 16'h4000 : 16'h0000;
                stage[j] <= 16'h0000;
            end
        end else if (register_write) begin
            if (index[6:5] == 2'b00) begin
                breakpoint[index[4:0]] <= data[13:0];
            end
            if (index[6:5] == 2'b01) begin
                reciprocal_width[index[4:0]] <= data;
            end
            if (index == INDEX_OBS_DELAY) begin
                observation_delay <= data[7:0];
            end
            if (index == INDEX_LAG_NOMINAL) begin
                lag_nominal <= data[5:0];
            end
            if (index == INDEX_SWEEPS) begin
                sweeps <= data[3:0];
            end
            if (index == INDEX_LOADING) begin
                loading <= data;
            end
            if (index == INDEX_ENERGY_FLOOR) begin
                energy_floor <= data;
            end
            if (index == INDEX_COUNT_MIN) begin
                count_min <= data[9:0];
            end
            if (index == INDEX_REF_FLOOR) begin
                reference_floor <= data;
            end
            if (index == INDEX_TARGET_I) begin
                target_i <= data;
            end
            if (index == INDEX_TARGET_Q) begin
                target_q <= data;
            end
            if (index == INDEX_DEP_SHIFT) begin
                dependence_shift <= data[3:0];
            end
            if (index[6:2] == 5'b10100) begin
                pk1[index[1:0]] <= data;
            end
            if (index[6:2] == 5'b10101) begin
                pk2[index[1:0]] <= data;
            end
            if (index[6:2] == 5'b11000) begin
                stage[index[1:0]] <= data;
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            breakpoints[14*j +: 14] = breakpoint[j];
            reciprocal_widths[16*j +: 16] = reciprocal_width[j];
        end
        for (int j = 0; j < 4; j++) begin
            pk1_coef[16*j +: 16] = pk1[j];
            pk2_coef[16*j +: 16] = pk2[j];
            stage_word[16*j +: 16] = stage[j];
        end
    end

    // read response stage 2: request
    logic        read_valid_2;
    logic        read_register_2;
    logic        read_table_2;
    logic        read_reference_2;
    logic        read_observation_2;
    logic [10:0] read_address_2;

    always_ff @(posedge clock_sample) begin
        if (reset) begin
            read_valid_2 <= 1'b0;
            read_register_2 <= 1'b0;
            read_table_2 <= 1'b0;
            read_reference_2 <= 1'b0;
            read_observation_2 <= 1'b0;
        end else begin
            read_valid_2 <= config_read;
            read_register_2 <= config_read & register_space;
            read_table_2 <= table_read;
            read_reference_2 <= reference_read & ~owned;
            read_observation_2 <= observation_read & ~owned;
        end
    end

    always_ff @(posedge clock_sample) begin
        read_address_2 <= address[10:0];
    end

    assign window_read_reference = read_reference_2;
    assign window_read_observation = read_observation_2;
    assign window_address = read_address_2[10:3];

    // stage 3: registers
    logic [15:0] register_value_2;

    always_comb begin
        register_value_2 = 16'h0000;
        case (read_address_2[7:6])
            2'b00: register_value_2 = {2'b00, breakpoint[read_address_2[5:1]]};
            2'b01: register_value_2 = reciprocal_width[read_address_2[5:1]];
            default: begin
                case (read_address_2[7:1])
                    INDEX_CTRL: register_value_2 = {13'd0, auto_update, 2'b00};
                    INDEX_STATUS: register_value_2 = status;
                    INDEX_OBS_DELAY: register_value_2 = {8'd0, observation_delay};
                    INDEX_LAG_NOMINAL: register_value_2 = {10'd0, lag_nominal};
                    INDEX_SWEEPS: register_value_2 = {12'd0, sweeps};
                    INDEX_LOADING: register_value_2 = loading;
                    INDEX_ENERGY_FLOOR: register_value_2 = energy_floor;
                    INDEX_COUNT_MIN: register_value_2 = {6'd0, count_min};
                    INDEX_REF_FLOOR: register_value_2 = reference_floor;
                    INDEX_TARGET_I: register_value_2 = target_i;
                    INDEX_TARGET_Q: register_value_2 = target_q;
                    INDEX_DEP_SHIFT: register_value_2 = {12'd0, dependence_shift};
                    INDEX_UPDATE_CYCLES: register_value_2 = update_cycles;
                    7'd80, 7'd81, 7'd82, 7'd83: register_value_2 = pk1[read_address_2[2:1]];
                    7'd84, 7'd85, 7'd86, 7'd87: register_value_2 = pk2[read_address_2[2:1]];
                    7'd96, 7'd97, 7'd98, 7'd99: register_value_2 = stage[read_address_2[2:1]];
                    default: register_value_2 = 16'h0000;
                endcase
            end
        endcase
    end

    logic        read_valid_3;
    logic        read_table_3;
    logic        read_reference_3;
    logic        read_observation_3;
    logic [4:0]  read_address_3;
    logic [7:0]  read_byte_3;

    always_ff @(posedge clock_sample) begin
        read_address_3 <= {read_address_2[10:9], read_address_2[2:0]};
        if (read_register_2) begin
            read_byte_3 <= read_address_2[0] ? register_value_2[15:8] : register_value_2[7:0];
        end else begin
            read_byte_3 <= 8'd0;
        end
    end

    // stage 4: capture memories, read at the edge that ends stage 2
    logic        read_valid_4;
    logic        read_table_4;
    logic [4:0]  read_address_4;
    logic [7:0]  read_byte_4;
    logic [63:0] memory_word_3;

    always_comb begin
        if (read_reference_3) begin
            memory_word_3 = reference_rdata;
        end else if (read_address_3[4]) begin
            memory_word_3 = observation_rdata1;
        end else begin
            memory_word_3 = observation_rdata0;
        end
    end

    always_ff @(posedge clock_sample) begin
        read_address_4 <= read_address_3;
        if (read_reference_3 || read_observation_3) begin
            read_byte_4 <= memory_word_3[8*read_address_3[2:0] +: 8];
        end else begin
            read_byte_4 <= read_byte_3;
        end
    end

    // stage 5: wait for the table word beside the macro
    logic        read_valid_5;
    logic        read_table_5;
    logic [4:0]  read_address_5;
    logic [7:0]  read_byte_5;

    always_ff @(posedge clock_sample) begin
        read_address_5 <= read_address_4;
        read_byte_5 <= read_byte_4;
    end

    // stage 6: tables
    logic        read_valid_6;
    logic        read_valid_7;
    logic [7:0]  read_byte_6;
    logic [7:0]  read_byte_7;
    logic [63:0] table_word_5;

    always_comb begin
        case (read_address_5[4:3])
            2'd0: table_word_5 = car_table_word;
            2'd1: table_word_5 = pk1_table_word;
            2'd2: table_word_5 = pk2_table_word;
            default: table_word_5 = 64'd0;
        endcase
    end

    always_ff @(posedge clock_sample) begin
        if (read_table_5) begin
            read_byte_6 <= table_word_5[8*read_address_5[2:0] +: 8];
        end else begin
            read_byte_6 <= read_byte_5;
        end
        read_byte_7 <= read_byte_6;
    end

    // stage 8: status stream, with the valid forced low while the domain is in reset
    logic read_valid_8;

    always_ff @(posedge clock_sample) begin
        sts_tdata <= read_valid_7 ? read_byte_7 : 8'd0;
    end

    always_ff @(posedge clock_sample) begin
        if (reset) begin
            read_valid_3 <= 1'b0;
            read_table_3 <= 1'b0;
            read_reference_3 <= 1'b0;
            read_observation_3 <= 1'b0;
            read_valid_4 <= 1'b0;
            read_table_4 <= 1'b0;
            read_valid_5 <= 1'b0;
            read_table_5 <= 1'b0;
            read_valid_6 <= 1'b0;
            read_valid_7 <= 1'b0;
            read_valid_8 <= 1'b0;
        end else begin
            read_valid_3 <= read_valid_2;
            read_table_3 <= read_table_2;
            read_reference_3 <= read_reference_2;
            read_observation_3 <= read_observation_2;
            read_valid_4 <= read_valid_3;
            read_table_4 <= read_table_3;
            read_valid_5 <= read_valid_4;
            read_table_5 <= read_table_4;
            read_valid_6 <= read_valid_5;
            read_valid_7 <= read_valid_6;
            read_valid_8 <= read_valid_7;
        end
    end

    assign sts_tvalid = read_valid_8 & reset_async_n;

    // The constraints time only the assertion of reset_async_n to the port.
    // Its release needs no timing because the valid register is still clear.
    valid_clear_at_release: assert property (@(posedge clock_sample) !reset_async_n |=> !read_valid_8);

endmodule
