`timescale 1ps / 1ps

module datapath_tb;

    localparam int LATENCY = 18;
    localparam int READ_LATENCY = 8;
    localparam int SLOTS = 32768;

    logic        clk_dp = 1'b0;
    logic        clk_obs = 1'b0;
    logic        rst_dp_n = 1'b0;
    logic        rst_obs_n = 1'b0;
    logic [41:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic [7:0]  sts_tdata;
    logic        sts_tvalid;
    logic [27:0] drv_car_tdata;
    logic        drv_car_tvalid;
    logic [27:0] drv_pk1_tdata;
    logic        drv_pk1_tvalid;
    logic [27:0] drv_pk2_tdata;
    logic        drv_pk2_tvalid;
    logic [63:0] obs_tdata = '0;
    logic        obs_tvalid = 1'b0;
    logic [15:0] scan_out;

    always #444 clk_dp = ~clk_dp;
    always #889 clk_obs = ~clk_obs;

    charleston dut (
        .clk_dp           (clk_dp),
        .clk_obs          (clk_obs),
        .rst_dp_n         (rst_dp_n),
        .rst_obs_n        (rst_obs_n),
        .scan_clk         (1'b0),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .test_capture_sel (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tuser     (s_axis_tuser),
        .sts_tdata        (sts_tdata),
        .sts_tvalid       (sts_tvalid),
        .drv_car_tdata    (drv_car_tdata),
        .drv_car_tvalid   (drv_car_tvalid),
        .drv_pk1_tdata    (drv_pk1_tdata),
        .drv_pk1_tvalid   (drv_pk1_tvalid),
        .drv_pk2_tdata    (drv_pk2_tdata),
        .drv_pk2_tvalid   (drv_pk2_tvalid),
        .obs_tdata        (obs_tdata),
        .obs_tvalid       (obs_tvalid)
    );

    // model state, as seen by the next slot
    logic [13:0] breakpoint [32];
    logic [15:0] width [32];
    logic [15:0] coef [3][4];
    logic [15:0] stage [4];
    logic [63:0] table_word [3][64];
    logic        bank;
    logic [15:0] registers [128];

    // per slot, indexed by the clk_dp edge that samples it
    int          edge_count = 0;
    int          last_slot = 0;
    logic        slot_sample [SLOTS];
    logic [27:0] slot_product [SLOTS][3];
    logic [15:0] slot_coef [SLOTS][3][4];
    logic [31:0] slot_entry [SLOTS];
    logic        slot_read [SLOTS];
    logic [7:0]  slot_byte [SLOTS];
    logic        slot_byte_known [SLOTS];

    int errors = 0;
    int drives_checked = 0;
    int reads_checked = 0;
    int capture_slot = -1;

    function automatic int saturate(longint value, int bits);
        longint high = (64'sd1 <<< (bits - 1)) - 1;
        longint low = -(64'sd1 <<< (bits - 1));
        if (value > high) return int'(high);
        if (value < low) return int'(low);
        return int'(value);
    endfunction

    function automatic int signed_field(logic [63:0] word, int low, int bits);
        longint value = longint'(word >> low) & ((64'sd1 <<< bits) - 1);
        if (value >= (64'sd1 <<< (bits - 1))) value -= (64'sd1 <<< bits);
        return int'(value);
    endfunction

    function automatic longint floor_shift(longint value, int bits);
        return value >>> bits;
    endfunction

    // one slot through the model
    task automatic model_sample(input logic [41:0] data, input int slot);
        int envelope = int'(data[41:28]);
        int xi = signed_field(64'(data), 0, 14);
        int xq = signed_field(64'(data), 14, 14);
        int node = 0;
        int offset = 0;
        bit below = envelope < int'(breakpoint[0]);
        longint fraction;
        for (int j = 0; j < 32; j++) begin
            if (envelope >= int'(breakpoint[j])) node = j;
        end
        if (below) begin
            node = 0;
            offset = 0;
        end else begin
            offset = envelope - int'(breakpoint[node]);
        end
        for (int b = 0; b < 3; b++) begin
            logic [63:0] word = table_word[b][{bank, node[4:0]}];
            int gi = signed_field(word, 0, 16);
            int gq = signed_field(word, 16, 16);
            int si = signed_field(word, 32, 16);
            int sq = signed_field(word, 48, 16);
            int ggi = saturate(longint'(gi) + floor_shift(longint'(si) * offset, 8), 16);
            int ggq = saturate(longint'(gq) + floor_shift(longint'(sq) * offset, 8), 16);
            longint pi = longint'(ggi) * xi - longint'(ggq) * xq;
            longint pq = longint'(ggi) * xq + longint'(ggq) * xi;
            int di = saturate(floor_shift(pi + 8192, 14), 14);
            int dq = saturate(floor_shift(pq + 8192, 14), 14);
            slot_product[slot][b] = {dq[13:0], di[13:0]};
        end
        if (below || node == 31) begin
            fraction = 0;
        end else begin
            fraction = longint'(offset) * width[node];
            if (fraction > 65535) fraction = 65535;
        end
        begin
            int ri = saturate(floor_shift(longint'(xi) + 8, 4), 10);
            int rq = saturate(floor_shift(longint'(xq) + 8, 4), 10);
            slot_entry[slot] = {rq[9:0], ri[9:0], 7'(fraction >> 9), node[4:0]};
        end
    endtask

    function automatic logic [27:0] filter_drive(int slot, int b);
        logic [27:0] result;
        for (int part = 0; part < 2; part++) begin
            longint sum = 0;
            for (int j = 0; j < 4; j++) begin
                int tap_slot = slot + 1 - j;
                int d = 0;
                if (tap_slot >= 0 && slot_sample[tap_slot]) begin
                    d = signed_field(64'(slot_product[tap_slot][b]), 14 * part, 14);
                end
                sum += longint'($signed(slot_coef[slot][b][j])) * d;
            end
            result[14*part +: 14] = 14'(saturate(floor_shift(sum + 8192, 14), 14));
        end
        return result;
    endfunction

    // register map as read back
    function automatic logic [7:0] model_read(logic [15:0] address);
        logic [15:0] value = 16'd0;
        if (address[15:8] == 8'h00) begin
            value = registers[address[7:1]];
            return address[0] ? value[15:8] : value[7:0];
        end
        if (address[15:11] == 5'b00010) begin
            if (address[10:9] == 2'd3) return 8'd0;
            return table_word[address[10:9]][{address[8], address[7:3]}][8*address[2:0] +: 8];
        end
        return 8'd0;
    endfunction

    task automatic model_write(logic [15:0] address, logic [15:0] data);
        if (address[15:8] != 8'h00) return;
        case (address[7:1]) inside
            [7'd0:7'd31]: begin
                breakpoint[address[5:1]] = data[13:0];
                registers[address[7:1]] = {2'b00, data[13:0]};
            end
            [7'd32:7'd63]: begin
                width[address[5:1]] = data;
                registers[address[7:1]] = data;
            end
            7'd64: begin
                registers[64] = {13'd0, data[2], 2'b00};
                if (data[3]) bank = ~bank;
            end
            7'd66: registers[66] = {8'd0, data[7:0]};
            7'd67: registers[67] = {10'd0, data[5:0]};
            7'd68: registers[68] = {12'd0, data[3:0]};
            7'd71: registers[71] = {6'd0, data[9:0]};
            7'd75: registers[75] = {12'd0, data[3:0]};
            7'd69, 7'd70, 7'd72, 7'd73, 7'd74: registers[address[7:1]] = data;
            [7'd80:7'd83]: begin
                coef[1][address[2:1]] = data;
                registers[address[7:1]] = data;
            end
            [7'd84:7'd87]: begin
                coef[2][address[2:1]] = data;
                registers[address[7:1]] = data;
            end
            [7'd96:7'd99]: begin
                stage[address[2:1]] = data;
                registers[address[7:1]] = data;
            end
            7'd100: begin
                if (data[6:5] != 2'd3) begin
                    table_word[data[6:5]][{~bank, data[4:0]}] = {stage[3], stage[2], stage[1], stage[0]};
                end
            end
            default: ;
        endcase
    endtask

    // drive one slot for one cycle; a refused or ignored slot is left out of the model
    task automatic put_slot(input logic valid, input logic user, input logic [41:0] data, input bit check_read = 1'b1, input bit apply = 1'b1);
        int slot;
        @(negedge clk_dp);
        slot = edge_count;
        s_axis_tvalid = valid;
        s_axis_tuser = user;
        s_axis_tdata = data;
        registers[65][0] = bank;
        slot_sample[slot] = valid & ~user & apply;
        slot_read[slot] = valid & user & data[32];
        slot_byte_known[slot] = check_read;
        slot_entry[slot] = 32'd0;
        for (int b = 0; b < 3; b++) begin
            slot_product[slot][b] = 28'd0;
            for (int j = 0; j < 4; j++) slot_coef[slot][b][j] = coef[b][j];
        end
        if (valid && !user && apply) model_sample(data, slot);
        if (valid && user && data[32]) slot_byte[slot] = model_read(data[31:16]);
        if (valid && user && !data[32] && apply) model_write(data[31:16], data[15:0]);
        last_slot = slot;
    endtask

    task automatic write_register(logic [15:0] address, logic [15:0] data);
        put_slot(1'b1, 1'b1, {9'd0, 1'b0, address, data});
    endtask

    task automatic read_register(logic [15:0] address, input bit check_read = 1'b1);
        put_slot(1'b1, 1'b1, {9'd0, 1'b1, address, 16'd0}, check_read);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) put_slot(1'b0, 1'b0, 42'd0);
    endtask

    task automatic sample(int envelope, int xi, int xq);
        put_slot(1'b1, 1'b0, {14'(envelope), 14'(xq), 14'(xi)});
    endtask

    // checks at every edge, against the slot LATENCY or READ_LATENCY edges back
    int check_from = SLOTS;
    logic [7:0] captured_byte [4096];
    int captured_count = 0;

    always @(posedge clk_dp) begin
        int slot;
        int read_slot;
        slot = edge_count - LATENCY;
        read_slot = edge_count - READ_LATENCY;
        if (rst_dp_n && slot >= check_from) begin
            logic [27:0] expected [3];
            expected[0] = slot_sample[slot] ? slot_product[slot][0] : 28'd0;
            expected[1] = slot_sample[slot] ? filter_drive(slot, 1) : 28'd0;
            expected[2] = slot_sample[slot] ? filter_drive(slot, 2) : 28'd0;
            if (drv_car_tvalid !== slot_sample[slot] || drv_car_tdata !== expected[0]) begin
                $display("slot %0d carrier: got %b %h, expected %b %h", slot, drv_car_tvalid, drv_car_tdata, slot_sample[slot], expected[0]);
                errors++;
            end
            if (drv_pk1_tvalid !== slot_sample[slot] || drv_pk1_tdata !== expected[1]) begin
                $display("slot %0d peak 1: got %b %h, expected %b %h", slot, drv_pk1_tvalid, drv_pk1_tdata, slot_sample[slot], expected[1]);
                errors++;
            end
            if (drv_pk2_tvalid !== slot_sample[slot] || drv_pk2_tdata !== expected[2]) begin
                $display("slot %0d peak 2: got %b %h, expected %b %h", slot, drv_pk2_tvalid, drv_pk2_tdata, slot_sample[slot], expected[2]);
                errors++;
            end
            drives_checked++;
        end
        if (rst_dp_n && read_slot >= check_from) begin
            if (sts_tvalid !== slot_read[read_slot] || (!slot_read[read_slot] && sts_tdata !== 8'd0)) begin
                $display("slot %0d status stream: got %b %h, expected %b", read_slot, sts_tvalid, sts_tdata, slot_read[read_slot]);
                errors++;
            end else if (slot_read[read_slot] && slot_byte_known[read_slot] && sts_tdata !== slot_byte[read_slot]) begin
                $display("slot %0d read: got %h, expected %h", read_slot, sts_tdata, slot_byte[read_slot]);
                errors++;
            end
            if (slot_read[read_slot]) reads_checked++;
            if (slot_read[read_slot] && !slot_byte_known[read_slot]) begin
                captured_byte[captured_count] = sts_tdata;
                captured_count++;
            end
        end
        edge_count++;
    end

    // observation stream: a counter, so the stored run can be checked for order
    logic [31:0] observation_counter = 32'd0;

    always @(negedge clk_obs) begin
        obs_tdata <= {observation_counter + 32'd1, observation_counter};
        obs_tvalid <= 1'b1;
        observation_counter <= observation_counter + 32'd2;
    end

    task automatic random_sample();
        int envelope;
        int choice = $urandom_range(0, 9);
        if (choice == 0) envelope = $urandom_range(0, int'(breakpoint[0]));
        else if (choice == 1) envelope = 16383;
        else envelope = $urandom_range(0, 16383);
        sample(envelope, $urandom_range(0, 16383) - 8192, $urandom_range(0, 16383) - 8192);
    endtask

    initial begin
        int status_reads;
        logic [15:0] status_value;

        for (int j = 0; j < 32; j++) begin
            breakpoint[j] = 14'd0;
            width[j] = 16'd0;
        end
        for (int j = 0; j < 128; j++) registers[j] = 16'd0;
        registers[67] = 16'd8;
        registers[68] = 16'd8;
        registers[69] = 16'h0100;
        registers[70] = 16'h0010;
        registers[71] = 16'd4;
        registers[72] = 16'h0010;
        registers[73] = 16'h4000;
        registers[75] = 16'd6;
        registers[81] = 16'h4000;
        registers[85] = 16'h4000;
        for (int b = 0; b < 3; b++) begin
            for (int j = 0; j < 4; j++) coef[b][j] = (j == 1) ? 16'h4000 : 16'h0000;
        end
        for (int j = 0; j < 4; j++) stage[j] = 16'd0;
        bank = 1'b0;

        for (int b = 0; b < 3; b++) begin
            for (int j = 0; j < 64; j++) table_word[b][j] = 64'd0;
        end
        for (int j = 0; j < SLOTS; j++) begin
            slot_sample[j] = 1'b0;
            slot_read[j] = 1'b0;
        end

        // both resets; a slot at the first edge after release is ignored, the one at the second is taken
        #30000;
        @(negedge clk_dp);
        rst_dp_n = 1'b1;
        rst_obs_n = 1'b1;
        check_from = edge_count;
        @(posedge clk_dp);
        put_slot(1'b1, 1'b0, {14'd100, 14'd55, 14'd77}, 1'b1, 1'b0);
        sample(100, 77, 55);

        // defaults, read back with no samples flowing
        for (int j = 128; j < 180; j++) read_register(16'(j));
        idle(30);

        // breakpoints, widths and both banks of every table
        for (int j = 0; j < 32; j++) write_register(16'(2 * j), 16'(400 + 480 * j));
        for (int j = 0; j < 32; j++) write_register(16'(64 + 2 * j), (j < 31) ? 16'd137 : 16'd0);
        for (int pass = 0; pass < 2; pass++) begin
            for (int b = 0; b < 3; b++) begin
                for (int node = 0; node < 32; node++) begin
                    for (int j = 0; j < 4; j++) write_register(16'(16'hc0 + 2 * j), 16'($urandom));
                    write_register(16'hc8, 16'({b[1:0], node[4:0]}));
                end
            end
            write_register(16'h80, 16'h0008);
        end
        for (int j = 0; j < 64; j++) read_register(16'(16'h1000 + $urandom_range(0, 2047)));

        // samples with reads, coefficient and breakpoint writes and swaps among them
        for (int n = 0; n < 3000; n++) begin
            int choice;
            choice = $urandom_range(0, 99);
            if (choice < 70) random_sample();
            else if (choice < 78) idle(1);
            else if (choice < 86) read_register(16'(choice < 82 ? $urandom_range(0, 255) : 16'h1000 + $urandom_range(0, 2047)));
            else if (choice < 94) write_register(16'(16'ha0 + 2 * $urandom_range(0, 7)), 16'($urandom_range(0, 32767) - 16384));
            else if (choice < 97) write_register(16'(2 * $urandom_range(0, 31)), 16'(400 + 480 * $urandom_range(0, 31) + $urandom_range(0, 100)));
            else if (choice < 98) write_register(16'h80, 16'h0008);
            else idle($urandom_range(20, 40));
        end
        idle(40);

        // capture while samples flow; table writes and window reads are refused meanwhile
        write_register(16'h80, 16'h0001);
        capture_slot = last_slot;
        put_slot(1'b1, 1'b1, {9'd0, 1'b0, 16'hc8, 16'h0000}, 1'b1, 1'b0);
        read_register(16'h82, 1'b0);
        read_register(16'h2000, 1'b0);
        for (int n = 0; n < 600; n++) random_sample();
        status_reads = 0;
        do begin
            read_register(16'h82, 1'b0);
            idle(12);
            status_value = {8'd0, captured_byte[captured_count - 1]};
            status_reads++;
        end while (!status_value[3] && status_reads < 200);
        if (!status_value[3] || !status_value[4] || status_value[1]) begin
            $display("capture: STATUS %h, expected CAPTURED and REFUSED", status_value);
            errors++;
        end
        idle(20);

        // reference window against the model, then the order of the observation window
        captured_count = 0;
        for (int j = 0; j < 2048; j++) read_register(16'(16'h2000 + j), 1'b0);
        for (int j = 0; j < 2048; j++) read_register(16'(16'h3000 + j), 1'b0);
        idle(20);
        for (int n = 0; n < 512; n++) begin
            logic [31:0] entry;
            for (int j = 0; j < 4; j++) entry[8*j +: 8] = captured_byte[4*n + j];
            if (entry !== slot_entry[capture_slot + 1 + n]) begin
                $display("reference entry %0d: got %h, expected %h", n, entry, slot_entry[capture_slot + 1 + n]);
                errors++;
            end
        end
        for (int n = 1; n < 512; n++) begin
            logic [31:0] previous;
            logic [31:0] current;
            for (int j = 0; j < 4; j++) begin
                previous[8*j +: 8] = captured_byte[2048 + 4*(n - 1) + j];
                current[8*j +: 8] = captured_byte[2048 + 4*n + j];
            end
            if (current !== previous + 32'd1) begin
                $display("observation sample %0d: got %h after %h", n, current, previous);
                errors++;
            end
        end

        // an observation reset in mid-capture ends it with ABORTED; CLEAR then clears the sticky bits
        write_register(16'h80, 16'h0001);
        for (int n = 0; n < 100; n++) random_sample();
        fork
            begin
                rst_obs_n = 1'b0;
                #30000;
                rst_obs_n = 1'b1;
            end
        join_none
        idle(45);
        read_register(16'h82, 1'b0);
        idle(12);
        status_value = {8'd0, captured_byte[captured_count - 1]};
        if (status_value[5:1] != 5'b11000) begin
            $display("observation reset: STATUS %h, expected ABORTED and REFUSED only", status_value);
            errors++;
        end
        write_register(16'h80, 16'h0010);
        read_register(16'h82, 1'b0);
        idle(12);
        status_value = {8'd0, captured_byte[captured_count - 1]};
        if (status_value[7:1] != 7'd0) begin
            $display("clear: STATUS %h", status_value);
            errors++;
        end

        // reset in mid-traffic: valids fall at once, the first slot after release is taken at the second edge
        for (int n = 0; n < 10; n++) random_sample();
        #100;
        rst_dp_n = 1'b0;
        #1;
        if (drv_car_tvalid || drv_pk1_tvalid || drv_pk2_tvalid || sts_tvalid) begin
            $display("reset: a valid stayed high");
            errors++;
        end

        $display("drives checked %0d, reads checked %0d, errors %0d", drives_checked, reads_checked, errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
