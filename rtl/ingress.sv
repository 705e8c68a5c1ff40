module ingress (
    input  logic                clk,
    input  logic                rst_n,

    // fft link
    input  logic                fft_valid,
    output logic                fft_ready,
    input  logic [47:0]         fft_data,
    input  logic [10:0]         fft_index,

    // core control
    input  logic                run,
    input  logic                restart_wait,
    output logic                restart_hold,
    output logic                busy,

    // symbol parameters
    input  logic [1:0]          zc_slot,
    input  logic [2:0]          cfg_mu_h,
    input  logic [2:0]          cfg_mu_n,
    input  logic                cfg_train,

    // tone map read
    output logic                tone_claim,
    output logic                tone_read,
    output logic                tone_macro,
    output logic [8:0]          tone_addr,
    input  logic [63:0]         tone_rdata,

    // order fifo
    output logic                order_push,
    output logic [1:0]          order_lane,
    output logic                order_first,
    input  logic                order_room,

    // lanes
    output logic [3:0]          car_valid,
    output logic                car_first,
    output logic                car_symbol,
    output logic [47:0]         car_data,
    output logic [6:0]          car_group,
    output logic [1:0]          car_slot,
    output logic [7:0]          car_order,
    output logic                car_train,
    output logic [3:0]          car_known,
    output logic [2:0]          car_mu_h,
    output logic [2:0]          car_mu_n,
    input  logic [3:0]          car_credit,

    // status
    output logic                slot_valid,
    output logic [1:0]          active_slot,
    output logic [15:0]         discards
);

    localparam logic [3:0] LANE_CREDITS = 4'd8;

    // credits per lane
    logic [3:0]      credit_return;
    logic [3:0][3:0] credits;
    logic [3:0]      credit_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= '0;
        end else begin
            credit_return <= car_credit;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_credit
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                credits[lane] <= LANE_CREDITS;
            end else begin
                credits[lane] <= credits[lane] - {3'd0, credit_take[lane]} + {3'd0, credit_return[lane]};
            end
        end

        always @(posedge clk) begin
            if (rst_n) begin
                credit_range: assert (credits[lane] <= LANE_CREDITS);
            end
        end
    end

    // look ahead at the carrier on offer while fft_ready is low, since fft_ready is never high twice running
    logic [10:0] expected_index;
    logic        discarding;
    logic        offer_zero;
    logic        offer_drop;
    logic        offer_ok;
    logic        next_zero;
    logic        next_last;
    logic        next_drop;
    logic        next_read;
    logic [1:0]  next_lane;
    logic [7:0]  next_word;
    logic [8:0]  next_word_high;
    logic [10:0] next_expected;
    logic        accept;

    assign offer_zero   = (fft_index == 11'd0);
    assign offer_drop   = !offer_zero && (discarding || fft_index != expected_index || fft_index >= 11'd1920);
    assign offer_ok     = fft_valid && run && order_room && (offer_drop || credits[fft_index[3:2]] != 4'd0) && !(restart_wait && offer_zero);
    assign restart_hold = !fft_ready && fft_valid && run && restart_wait && offer_zero;
    assign accept       = fft_valid && fft_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_ready <= 1'b0;
        end else begin
            fft_ready <= !fft_ready && offer_ok;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_zero <= 1'b0;
            next_last <= 1'b0;
            next_drop <= 1'b1;
            next_read <= 1'b0;
            next_lane <= '0;
        end else if (!fft_ready) begin
            next_zero <= offer_zero;
            next_last <= (fft_index == 11'd1919);
            next_drop <= offer_drop;
            next_read <= (fft_index[2:0] == 3'd0);
            next_lane <= fft_index[3:2];
        end
    end

    always_ff @(posedge clk) begin
        if (!fft_ready) begin
            next_word      <= fft_index[10:3];
            next_word_high <= {1'b0, fft_index[10:3]} + 9'd240;
            next_expected  <= fft_index + 11'd1;
        end
    end

    // symbol state
    logic [1:0] symbol_slot;
    logic [1:0] carrier_slot;
    logic [6:0] symbol_track;
    logic [6:0] carrier_track;

    assign carrier_slot  = next_zero ? zc_slot : symbol_slot;
    assign carrier_track = next_zero ? {cfg_train, cfg_mu_n, cfg_mu_h} : symbol_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_index <= '0;
            discarding     <= 1'b1;
            symbol_slot    <= '0;
            symbol_track   <= '0;
            slot_valid     <= 1'b0;
            active_slot    <= '0;
            discards       <= '0;
        end else if (accept) begin
            expected_index <= next_expected;
            discarding     <= next_drop;
            if (next_zero) begin
                symbol_slot  <= zc_slot;
                symbol_track <= carrier_track;
                slot_valid   <= 1'b1;
                active_slot  <= zc_slot;
            end

            // the symbol's last tone word was read at index 1912, so firmware may write its slot from here
            if (next_last) begin
                slot_valid <= 1'b0;
            end

            if (next_drop && discards != 16'hFFFF) begin
                discards <= discards + 1'b1;
            end
        end else if (restart_hold) begin
            slot_valid <= 1'b0;
        end
    end

    // tone map word read on the first carrier of every eight, issued in the accept cycle; the firmware
    // side is held off by the claim alone, which keeps fft_valid out of its arbitration
    assign tone_claim = fft_ready && !next_drop && next_read;
    assign tone_read  = tone_claim && fft_valid;
    assign tone_macro = carrier_slot[1];
    assign tone_addr  = carrier_slot[0] ? next_word_high : {1'b0, next_word};

    // order fifo and credits
    assign order_push  = accept && !next_drop;
    assign order_lane  = next_lane;
    assign order_first = next_zero;

    for (genvar lane = 0; lane < 4; lane++) begin : g_take
        assign credit_take[lane] = accept && !next_drop && (next_lane == lane[1:0]);
    end

    // first data stage, loaded at accept and held for two cycles at least
    logic        s0_valid;
    logic        s1_valid;
    logic        s2_valid;
    logic [47:0] s0_data;
    logic [10:0] s0_index;
    logic        s0_zero;
    logic        s0_read;
    logic [1:0]  s0_slot;
    logic [6:0]  s0_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s0_valid <= accept && !next_drop;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_zero <= 1'b0;
            s0_read <= 1'b0;
        end else if (accept) begin
            s0_zero <= next_zero;
            s0_read <= next_read;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            s0_data  <= fft_data;
            s0_index <= fft_index;
            s0_slot  <= carrier_slot;
            s0_track <= carrier_track;
        end
    end

    // known-point signs of stream 0 from the prbs x^11 + x^9 + 1, restarted at index 0
    logic [10:0] prbs;
    logic [10:0] prbs_base;
    logic [3:0]  known;

    assign prbs_base = s0_zero ? 11'h7FF : prbs;
    assign known[0]  = prbs_base[10] ^ prbs_base[8];
    assign known[1]  = prbs_base[9] ^ prbs_base[7];

    // stream 1 sends j^k times the point of stream 0, k = index mod 4
    assign known[2]  = (s0_index[0] ? known[1] : known[0]) ^ (s0_index[1] ^ s0_index[0]);
    assign known[3]  = (s0_index[0] ? known[0] : known[1]) ^ s0_index[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prbs <= 11'h7FF;
        end else if (s1_valid) begin
            prbs <= {prbs_base[8:0], known[0], known[1]};
        end
    end

    // second data stage, loaded two cycles after accept while the first still holds the carrier
    logic [47:0] s1_data;
    logic [10:0] s1_index;
    logic        s1_read;
    logic [1:0]  s1_slot;
    logic [6:0]  s1_track;
    logic [3:0]  s1_known;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_read <= 1'b0;
        end else if (s1_valid) begin
            s1_read <= s0_read;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s1_data  <= s0_data;
            s1_index <= s0_index;
            s1_slot  <= s0_slot;
            s1_track <= s0_track;
            s1_known <= known;
        end
    end

    // tone map data arrives three cycles after accept
    logic [63:0] tone_word;
    logic [63:0] tone_current;
    logic [7:0]  tone_field;
    logic [7:0]  bit_loading;

    assign tone_current = s1_read ? tone_rdata : tone_word;
    assign tone_field   = tone_current[8*s1_index[2:0] +: 8];

    // reserved loadings 13 to 15 are passed on as 12
    assign bit_loading[3:0] = (tone_field[3:0] > 4'd12) ? 4'd12 : tone_field[3:0];
    assign bit_loading[7:4] = (tone_field[7:4] > 4'd12) ? 4'd12 : tone_field[7:4];

    always_ff @(posedge clk) begin
        if (s2_valid && s1_read) begin
            tone_word <= tone_rdata;
        end
    end

    // lane port registers, the carrier fields shared by the four lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_valid
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                car_valid[lane] <= 1'b0;
            end else begin
                car_valid[lane] <= s2_valid && (s1_index[3:2] == lane[1:0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            car_first  <= 1'b0;
            car_symbol <= 1'b0;
            car_train  <= 1'b0;
        end else if (s2_valid) begin
            car_first  <= (s1_index[1:0] == 2'd0);
            car_symbol <= (s1_index == 11'd0);
            car_train  <= s1_track[6];
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            car_data  <= s1_data;
            car_group <= s1_index[10:4];
            car_slot  <= s1_slot;
            car_order <= bit_loading;
            car_known <= s1_known;
            car_mu_h  <= s1_track[2:0];
            car_mu_n  <= s1_track[5:3];
        end
    end

    assign busy = s0_valid || s1_valid || s2_valid || (car_valid != 4'd0);

endmodule
