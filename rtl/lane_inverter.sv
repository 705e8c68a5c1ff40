module lane_inverter
    import lane_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic [4:0]                   tail_phase,
    input  logic [31:0]                  tail_at,

    // finished group from the tracker
    input  logic                         handoff_valid,
    input  logic [127:0]                 handoff_channel,
    input  logic [1:0][31:0]             handoff_power,
    input  logic [31:0]                  handoff_noise,
    input  logic [8:0]                   handoff_address,
    input  logic [2:0]                   handoff_mu_n,

    // start values
    input  logic                         init_start,
    input  logic [15:0]                  cfg_start_gain,
    input  logic [15:0]                  cfg_start_noise,
    output logic                         init_busy,

    // tail multipliers
    output logic [TAIL_MULT-1:0][15:0]   operand_a,
    output logic [TAIL_MULT-1:0][15:0]   operand_b,
    input  logic [TAIL_MULT-1:0][31:0]   product_in,

    // map write
    output logic                         write_request,
    output logic [8:0]                   write_address,
    output logic [127:0]                 write_channel,
    output logic [63:0]                  write_inverse,
    output logic [63:0]                  write_noise,
    input  logic                         write_taken,

    // snr report
    output logic                         snr_valid,
    output logic [8:0]                   snr_addr,
    output logic [15:0]                  snr_data,

    // groups waiting for their map write
    output logic [2:0]                   pending_valid,
    output logic [2:0][8:0]              pending_address,
    output logic                         busy
);

    localparam int MAP_WORDS = 480;

    // signed views of the products
    logic signed [31:0] product [0:TAIL_MULT-1];

    for (genvar m = 0; m < TAIL_MULT; m++) begin : g_product
        assign product[m] = product_in[m];
    end

    // block shift from a leading one, max(0, lead - 14)
    function automatic logic [4:0] block_of(input logic [5:0] top);
        return (top > 6'd14) ? 5'(top - 6'd14) : 5'd0;
    endfunction

    function automatic logic [4:0] block_shift(input logic [35:0] value);
        return block_of(lead36(value));
    endfunction

    // rnd(v, k) for a constant k of at least 1
    function automatic logic signed [35:0] round_by(input logic signed [35:0] value, input int shift);
        return ((value >>> (shift - 1)) + 36'sd1) >>> 1;
    endfunction

    // one Newton-Raphson step from the seed, sat(R + rnd(R c, 16), 16)
    function automatic logic signed [15:0] newton_step(input logic [15:0] seed_value, input logic signed [31:0] step);
        logic signed [35:0] value;
        value = 36'(seed_value) + round_by(36'(step), 16);
        if (value > 36'sd32767) begin
            return 16'sd32767;
        end
        return 16'(value);
    endfunction

    // c = rnd(2^29 - u R, 13)
    function automatic logic signed [15:0] correction_of(input logic signed [31:0] step);
        return 16'(round_by(36'sd536870912 - 36'(step), 13));
    endfunction

    // snr code of one weight: log2 (w - 1) in steps of 1/8
    function automatic logic [7:0] snr_code(input logic [4:0] exponent, input logic [10:0] mant);
        logic [10:0] rest;
        logic [3:0]  top;
        logic [3:0]  fraction;
        logic [2:0]  table_value;
        logic signed [9:0] code;
        // w - 1 = 2^E (mw - 2^(10 - E)) up to E = 10, and has the leading bits of mw - 1 above
        rest = (exponent <= 5'd10) ? mant - (11'd1024 >> exponent) : mant - 11'd1;
        if (rest == 11'd0) begin
            return 8'h80;
        end
        top = 4'(lead32({21'd0, rest}));
        fraction = (top >= 4'd4) ? 4'(rest >> (top - 4'd4)) : 4'(rest << (4'd4 - top));
        case (fraction)
            4'd0: table_value = 3'd0;
            4'd1, 4'd2: table_value = 3'd1;
            4'd3, 4'd4: table_value = 3'd2;
            4'd5, 4'd6: table_value = 3'd3;
            4'd7, 4'd8: table_value = 3'd4;
            4'd9, 4'd10: table_value = 3'd5;
            4'd11, 4'd12: table_value = 3'd6;
            default: table_value = 3'd7;
        endcase
        code = 10'(10'(top) + 10'(exponent)) * 10'sd8 - 10'sd80 + 10'(table_value);
        if (code > 10'sd127) begin
            return 8'd127;
        end
        return 8'(code);
    endfunction

    // reciprocal seeds
    logic [15:0] seed_rom [0:63];

    for (genvar i = 0; i < 64; i++) begin : g_seed
        assign seed_rom[i] = seed(6'(i));
    end

    logic at [0:31];

    for (genvar p = 0; p < 32; p++) begin : g_at
        assign at[p] = tail_at[p];
    end

    // one table read per phase: START_NOISE at 1, det M at 2, the two weights at INV_W1 - 2 and INV_W1 - 1
    logic [5:0]  seed_index;
    logic [15:0] seed_value;
    logic [15:0] s_u;
    logic [15:0] u_value;
    logic [14:0] w_mant [0:1];

    always_comb begin
        seed_index = w_mant[1][12:7];
        if (at[1]) begin
            seed_index = s_u[13:8];
        end else if (at[2]) begin
            seed_index = u_value[13:8];
        end else if (at[INV_W1 - 2]) begin
            seed_index = w_mant[0][12:7];
        end
    end

    assign seed_value = seed_rom[seed_index];

    // larger leading one of a signed pair, one search for every pair blocked together
    logic [5:0] pair_lead;

    // two correction and two Newton-Raphson steps, for stage A or B at 7 and 12 and for the weights
    logic signed [15:0] step_corr  [0:1];
    logic signed [15:0] step_recip [0:1];

    // Most stage registers load at one phase of the frame, so each phase that loads any has its own gate.
    // A bank that loads at two phases has a gate of its own.
    localparam int ALIGN = INV_D2 + MULT_LATENCY + 1;
    localparam int M_LOAD = 2;
    localparam int M_BLOCK = M_LOAD + 9;
    localparam int DONE = INV_W2 + MULT_LATENCY + 1;
    localparam logic [31:0] A_LOADS = (32'd1 << 0) | (32'd1 << 1)
        | (32'd1 << (INV_DETH + MULT_LATENCY)) | (32'd1 << (INV_DETH + MULT_LATENCY + 1))
        | (32'd3 << (INV_N1 + MULT_LATENCY)) | (32'd1 << (INV_N2 + MULT_LATENCY))
        | (32'd1 << (INV_N + MULT_LATENCY)) | (32'd1 << (INV_N + MULT_LATENCY + 1))
        | (32'd1 << (INV_N + MULT_LATENCY + 3))
        | (32'd1 << (INV_D1 + MULT_LATENCY)) | (32'd1 << (INV_D1 + MULT_LATENCY + 1))
        | (32'd1 << (INV_D2 + MULT_LATENCY))
        | (32'd1 << (INV_T0 + MULT_LATENCY)) | (32'd1 << (INV_T1 + MULT_LATENCY))
        | (32'd1 << ALIGN);
    localparam logic [31:0] B_LOADS = (32'd7 << 0) | (32'd31 << M_BLOCK)
        | (32'd1 << (INV_R1 + MULT_LATENCY)) | (32'd1 << (INV_R2 + MULT_LATENCY))
        | (32'd1 << (INV_A + MULT_LATENCY)) | (32'd1 << (INV_A + MULT_LATENCY + 1)) | (32'd15 << (INV_W1 - 2))
        | (32'd1 << (INV_W1 + MULT_LATENCY)) | (32'd1 << (INV_W2 + MULT_LATENCY)) | (32'd1 << DONE);

    logic a_valid;
    logic b_valid;

    // phase selects of the block rounders, the pair search and the top search, registered a phase
    // ahead (below, after the stages' valid bits)
    logic [2:0] round_sel;
    logic [3:0] r0_sel;
    logic [1:0] r1_sel;
    logic [2:0] pair_sel;
    logic       top_sel;
    logic a_clock [0:31];
    logic b_clock [0:31];

    for (genvar p = 0; p < 32; p++) begin : g_phase_clock
        if (A_LOADS[p]) begin : g_a
            eq_clock_gate u_gate (
                .clk       (clk),
                .enable    (a_valid && at[p]),
                .scan_en   (scan_en),
                .gated_clk (a_clock[p])
            );
        end else begin : g_a_unused
            assign a_clock[p] = 1'b0;
        end
        if (B_LOADS[p]) begin : g_b
            eq_clock_gate u_gate (
                .clk       (clk),
                .enable    (b_valid && at[p]),
                .scan_en   (scan_en),
                .gated_clk (b_clock[p])
            );
        end else begin : g_b_unused
            assign b_clock[p] = 1'b0;
        end
    end

    // handoff register, taken by stage A at the end of the frame
    logic         hold_valid;
    logic [127:0] hold_channel;
    logic [31:0]  hold_power [0:1];
    logic [31:0]  hold_noise;
    logic [8:0]   hold_address;
    logic [2:0]   hold_mu_n;
    logic         hold_clk;
    logic         init_pending;
    logic         init_writing;
    logic [8:0]   init_address;
    logic         a_take;

    eq_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (handoff_valid),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_channel  <= handoff_channel;
        hold_power[0] <= handoff_power[0];
        hold_power[1] <= handoff_power[1];
        hold_noise    <= handoff_noise;
        hold_address  <= handoff_address;
        hold_mu_n     <= handoff_mu_n;
    end

    assign a_take = at[31] && (hold_valid || init_pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (handoff_valid) begin
            hold_valid <= 1'b1;
        end else if (a_take) begin
            hold_valid <= 1'b0;
        end
    end

    // stage A input: the finished group, or the start channel and noise
    logic               a_start;
    logic signed [15:0] a_h_re [0:1][0:1];
    logic signed [15:0] a_h_im [0:1][0:1];
    logic [127:0]       a_channel;
    logic [4:0]         a_ep [0:1];
    logic [10:0]        a_mp [0:1];
    logic [8:0]         a_address;
    logic [2:0]         a_mu_n;
    logic [15:0]        a_noise;
    logic               a_clk;
    logic signed [15:0] start_gain;
    logic [127:0]       start_channel;

    assign start_gain    = (signed'(cfg_start_gain) > 16'sd16383) ? 16'sd16383
                           : (signed'(cfg_start_gain) < -16'sd16384) ? -16'sd16384 : signed'(cfg_start_gain);
    assign start_channel = {16'd0, start_gain, 32'd0, 32'd0, 16'd0, start_gain};

    eq_clock_gate u_a_gate (
        .clk       (clk),
        .enable    (a_take),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    always_ff @(posedge a_clk) begin
        if (hold_valid) begin
            a_channel  <= hold_channel;
            for (int r = 0; r < 2; r++) begin
                a_ep[r] <= hold_noise[16 * r + 11 +: 5];
                a_mp[r] <= {1'b1, hold_noise[16 * r +: 10]};
            end
            a_address <= hold_address;
            a_mu_n    <= hold_mu_n;
            a_noise   <= '0;
            a_start   <= 1'b0;
        end else begin
            a_channel  <= start_channel;
            for (int r = 0; r < 2; r++) begin
                a_ep[r] <= '0;
                a_mp[r] <= '0;
            end
            a_address <= '0;
            a_mu_n    <= '0;
            a_noise   <= cfg_start_noise;
            a_start   <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else if (at[31]) begin
            a_valid <= a_take;
        end
    end

    for (genvar r = 0; r < 2; r++) begin : g_a_row
        for (genvar s = 0; s < 2; s++) begin : g_a_col
            assign a_h_re[r][s] = a_channel[16 * (4 * s + 2 * r) +: 16];
            assign a_h_im[r][s] = a_channel[16 * (4 * s + 2 * r + 1) +: 16];
        end
    end

    // block rounders, shared in time: sat(rnd(v, k), 16)
    // gm, det H and d1 go straight to a multiplier. n, the kernel mantissas and the entries of M are registered.
    logic signed [35:0] block_value  [0:1];
    logic [4:0]         block_amount [0:1];
    logic signed [15:0] block_result [0:1];

    for (genvar i = 0; i < 2; i++) begin : g_block
        lane_round #(
            .IN    (36),
            .SHIFT (6),
            .OUT   (16)
        ) u_round (
            .value  (block_value[i]),
            .shift  ({1'b0, block_amount[i]}),
            .result (block_result[i])
        );
    end

    // noise update: gm, q and t, then the new mantissa and exponent
    // For the start values the same two multiplies take the reciprocal of START_NOISE instead.
    logic [4:0]         n_shift [0:1];
    logic signed [15:0] n_gm    [0:1];
    logic signed [15:0] n_t     [0:1];
    logic [4:0]         p_ep    [0:1];
    logic [10:0]        p_mp    [0:1];
    logic signed [5:0]  s_shift;
    logic [15:0]        s_seed;
    logic signed [15:0] s_corr;
    logic [15:0]        s_noise;
    logic [4:0]         s_top;
    logic [15:0]        s_recip;
    logic [11:0]        s_mp;

    assign s_noise = (a_noise == 16'd0) ? 16'd1 : a_noise;
    assign s_top   = 5'(lead36({20'd0, s_noise}));
    assign s_recip = 16'(step_recip[0]);
    assign s_mp    = 12'(round_by(36'(s_recip), 4));

    always_ff @(posedge a_clock[0]) begin
        s_shift <= 6'(s_top) - 6'sd14;
        s_u     <= (s_top >= 5'd14) ? s_noise >> (s_top - 5'd14) : s_noise << (5'd14 - s_top);
    end

    always_ff @(posedge a_clock[1]) begin
        s_seed <= seed_value;
    end

    always_ff @(posedge a_clock[INV_N1 + MULT_LATENCY]) begin
        s_corr <= step_corr[0];
    end

    // one q rounder, chain 0 straight from its product and chain 1 a cycle later from a copy
    logic signed [6:0]  q_shift [0:1];
    logic signed [27:0] q_second;
    logic signed [27:0] q_input;
    logic signed [6:0]  q_amount;
    logic signed [17:0] q_value;

    always_ff @(posedge a_clock[INV_N1 + MULT_LATENCY]) begin
        q_second <= 28'(product[3]);
    end

    assign q_input  = at[INV_N1 + MULT_LATENCY] ? 28'(product[2]) : q_second;
    assign q_amount = at[INV_N1 + MULT_LATENCY] ? q_shift[0] : q_shift[1];

    lane_round #(
        .IN    (28),
        .SHIFT (7),
        .LEFT  (18),
        .OUT   (18)
    ) u_q_round (
        .value  (q_input),
        .shift  (q_amount),
        .result (q_value)
    );

    for (genvar r = 0; r < 2; r++) begin : g_noise
        logic [11:0]        m_value;
        logic signed [6:0]  ep_next;
        logic [10:0]        mp_next;
        logic signed [11:0] m_step;

        // q = min(32768, rnd(mp gm, 30 - j - ep)), a left shift for large exponents
        logic signed [6:0] held_q_shift;

        always_ff @(posedge a_clock[1]) begin
            held_q_shift <= 7'(7'sd30 - 7'(n_shift[r]) - 7'(a_ep[r]));
        end

        assign q_shift[r] = held_q_shift;

        // rnd(mp t, 15 + MU_N) as rnd(floor(mp t / 2^14), 1 + MU_N), kept to the 12 bits that m needs
        lane_round #(
            .IN       (13),
            .SHIFT    (4),
            .OUT      (12),
            .SATURATE (1'b0)
        ) u_m_round (
            .value  (13'(product[r] >>> 14)),
            .shift  (4'(4'd1 + 4'(a_mu_n))),
            .result (m_step)
        );

        assign m_value = 12'(a_mp[r]) + m_step;

        always_comb begin
            ep_next = 7'(a_ep[r]);
            mp_next = m_value[10:0];
            if (m_value >= 12'd2048) begin
                ep_next = ep_next + 7'sd1;
                mp_next = 11'((m_value + 12'd1) >> 1);
            end else if (m_value < 12'd1024) begin
                ep_next = ep_next - 7'sd1;
                mp_next = 11'(m_value << 1);
            end
        end

        logic [4:0]         held_shift;
        logic signed [17:0] held_q;
        logic [4:0]         held_ep;
        logic [10:0]        held_mp;

        // The error power is read from the handoff register, which keeps it until phase 1 at least.
        // For the start values it is stale, but then q and the second noise product are never used.
        logic signed [15:0] held_gm;

        always_ff @(posedge a_clock[0]) begin
            held_shift <= block_shift({4'd0, hold_power[r]});
        end

        always_ff @(posedge a_clock[1]) begin
            held_gm <= block_result[r];
        end

        assign n_gm[r] = held_gm;

        always_ff @(posedge a_clock[INV_N1 + MULT_LATENCY + r]) begin
            held_q <= (q_value > 18'sd32768) ? 18'sd32768 : q_value;
        end

        always_ff @(posedge a_clock[INV_N2 + MULT_LATENCY]) begin
            if (a_start) begin
                // 1 / START_NOISE in units of 4 LSB^-2, so the exponent is 11 - j
                if (s_mp == 12'd2048) begin
                    held_ep <= 5'(7'sd12 - 7'(s_shift));
                    held_mp <= 11'd1024;
                end else begin
                    held_ep <= 5'(7'sd11 - 7'(s_shift));
                    held_mp <= 11'(s_mp);
                end
            end else if (ep_next > 7'sd31) begin
                held_ep <= 5'd31;
                held_mp <= 11'd2047;
            end else if (ep_next < 7'sd0) begin
                held_ep <= 5'd0;
                held_mp <= 11'd1024;
            end else begin
                held_ep <= 5'(ep_next);
                held_mp <= mp_next;
            end
        end

        assign n_shift[r] = held_shift;
        assign n_t[r]     = 16'(18'sd16384 - held_q);
        assign p_ep[r]    = held_ep;
        assign p_mp[r]    = held_mp;
    end

    // det H, blocked as a pair
    logic signed [31:0] deth [0:1];
    logic [4:0]         deth_shift;

    always_ff @(posedge a_clock[INV_DETH + MULT_LATENCY]) begin
        deth[0] <= (product[0] - product[2]) - (product[3] - product[5]);
        deth[1] <= (product[0] + product[1]) - (product[3] + product[4]);
    end

    always_ff @(posedge a_clock[INV_DETH + MULT_LATENCY + 1]) begin
        deth_shift <= block_of(pair_lead);
    end

    // n = |det H|^2, then d1 and d2, each blocked before the next multiply
    logic [31:0]        n_value;
    logic [4:0]         n_block;
    logic signed [15:0] n_m;
    logic signed [31:0] d1_value;
    logic [4:0]         d1_block;
    logic signed [27:0] d2_value;
    logic signed [8:0]  d_exp;

    always_ff @(posedge a_clock[INV_N + MULT_LATENCY]) begin
        n_value <= product[3] + product[4];
    end

    always_ff @(posedge a_clock[INV_N + MULT_LATENCY + 1]) begin
        n_block <= block_shift({4'd0, n_value});
    end

    always_ff @(posedge a_clock[INV_N + MULT_LATENCY + 3]) begin
        n_m <= block_result[0];
    end

    always_ff @(posedge a_clock[INV_D1 + MULT_LATENCY]) begin
        d1_value <= product[4];
    end

    always_ff @(posedge a_clock[INV_D1 + MULT_LATENCY + 1]) begin
        d1_block <= block_shift(36'(d1_value));
    end

    logic signed [8:0] d_exp_next;
    logic signed [8:0] d2_top;
    logic              d2_live;

    assign d_exp_next = 9'(9'(deth_shift) <<< 1) + 9'(n_block) + 9'(d1_block) + 9'(p_ep[0]) + 9'(p_ep[1]) - 9'sd84;

    always_ff @(posedge a_clock[INV_D2 + MULT_LATENCY]) begin
        d2_value <= 28'(product[2]);
        d_exp    <= d_exp_next;
        d2_top   <= d_exp_next + 9'(lead32(product[2]));
        d2_live  <= product[2] != 32'sd0;
    end

    // kernel rows: |H[r][0]|^2 and |H[r][1]|^2 each blocked alone, conj(H[r][0]) H[r][1] blocked as a pair
    // Both chains share one bank, because chain 0 is read at INV_T0 before chain 1 lands after it.
    // The squares issue on multipliers 2 to 5, the cross product a cycle later from multipliers 0 to 2
    // for chain 0 and 2 to 4 for chain 1.
    logic signed [31:0] kernel  [0:3];
    logic [4:0]         k_block [0:2];
    logic               square_clk;
    logic               cross_clk;
    logic               k_block_clk;
    logic signed [31:0] cross_first;
    logic signed [31:0] cross_minus;
    logic signed [31:0] cross_plus;

    eq_clock_gate u_square_gate (
        .clk       (clk),
        .enable    (a_valid && (at[INV_K0 + MULT_LATENCY] || at[INV_K1 + MULT_LATENCY])),
        .scan_en   (scan_en),
        .gated_clk (square_clk)
    );

    eq_clock_gate u_cross_gate (
        .clk       (clk),
        .enable    (a_valid && (at[INV_K0 + 1 + MULT_LATENCY] || at[INV_K1 + 1 + MULT_LATENCY])),
        .scan_en   (scan_en),
        .gated_clk (cross_clk)
    );

    eq_clock_gate u_k_block_gate (
        .clk       (clk),
        .enable    (a_valid && (at[INV_K0 + 2 + MULT_LATENCY] || at[INV_K1 + 2 + MULT_LATENCY])),
        .scan_en   (scan_en),
        .gated_clk (k_block_clk)
    );

    assign cross_first = at[INV_K0 + 1 + MULT_LATENCY] ? product[0] : product[2];
    assign cross_minus = at[INV_K0 + 1 + MULT_LATENCY] ? product[2] : product[4];
    assign cross_plus  = at[INV_K0 + 1 + MULT_LATENCY] ? product[1] : product[3];

    logic signed [31:0] squares    [0:1];
    logic signed [31:0] cross_part [0:1];

    always_ff @(posedge square_clk) begin
        squares[0] <= product[2] + product[3];
        squares[1] <= product[4] + product[5];
    end

    always_ff @(posedge cross_clk) begin
        cross_part[0] <= cross_first - cross_minus;
        cross_part[1] <= cross_first + cross_plus;
    end

    assign kernel[0] = squares[0];
    assign kernel[1] = squares[1];
    assign kernel[2] = cross_part[0];
    assign kernel[3] = cross_part[1];

    // the squares stay below 2^30 because every channel value is a 15-bit one
    always_ff @(posedge k_block_clk) begin
        k_block[0] <= block_of(lead36(36'(kernel[0])));
        k_block[1] <= block_of(lead36(36'(kernel[1])));
        k_block[2] <= block_of(pair_lead);
    end

    // terms of H^H P H: k00, k11 and the k01 pair of each chain, each with its own exponent
    // A term is a 16-bit mantissa times mp, so 28 bits hold it.
    logic signed [27:0] term     [0:1][0:3];
    logic signed [8:0]  term_exp [0:1][0:2];

    for (genvar r = 0; r < 2; r++) begin : g_term
        localparam int ISSUE = (r == 0) ? INV_T0 : INV_T1;
        localparam int FIRST = (r == 0) ? 0 : 2;
        logic signed [27:0] value [0:3];
        logic signed [8:0]  exponent [0:2];

        always_ff @(posedge a_clock[ISSUE + MULT_LATENCY]) begin
            for (int i = 0; i < 4; i++) begin
                value[i] <= 28'(product[FIRST + i]);
            end
            for (int i = 0; i < 3; i++) begin
                exponent[i] <= 9'(k_block[i]) + 9'(p_ep[r]) - 9'sd42;
            end
        end

        for (genvar i = 0; i < 4; i++) begin : g_value
            assign term[r][i] = value[i];
        end
        for (genvar i = 0; i < 3; i++) begin : g_exponent
            assign term_exp[r][i] = exponent[i];
        end
    end

    // alignments: det M from d2, the four diagonal terms and 1, then M_00, M_11 and the M_01 pair

    // largest top among the live terms, with the unit term at 0 when it takes part, as a tree of pairs
    function automatic logic [9:0] larger_live(input logic [9:0] first, input logic [9:0] second);
        logic signed [8:0] first_top;
        logic signed [8:0] second_top;
        first_top  = first[8:0];
        second_top = second[8:0];
        if (!second[9] || (first[9] && first_top >= second_top)) begin
            return first;
        end
        return second;
    endfunction

    function automatic logic signed [8:0] scale_of(
        input logic [4:0]        live,
        input logic signed [8:0] top0,
        input logic signed [8:0] top1,
        input logic signed [8:0] top2,
        input logic signed [8:0] top3,
        input logic signed [8:0] top4,
        input logic              unit
    );
        logic [9:0] best;
        best = larger_live(larger_live(larger_live({live[0], top0}, {live[1], top1}),
                                       larger_live({live[2], top2}, {live[3], top3})),
                           larger_live({live[4], top4}, {unit, 9'sd0}));
        return best[9] ? signed'(best[8:0]) - 9'sd30 : 9'sd0;
    endfunction

    // bit of the unit term rnd(1, k): bit -k for k <= 0, bit 0 for k = 1, and none above
    function automatic logic [6:0] unit_bit(input logic signed [8:0] shift);
        if (shift < -9'sd35 || shift > 9'sd1) begin
            return 7'd127;
        end
        return (shift == 9'sd1) ? 7'd0 : 7'(-shift);
    endfunction

    // tops of the terms, registered with d2
    logic signed [8:0] diag_top  [0:1][0:1];
    logic [1:0]        diag_live [0:1];
    logic signed [8:0] off_top   [0:1];
    logic [1:0]        off_live;

    // one set of leading-one searches, chain 0 a cycle after its terms land and chain 1 with d2
    localparam int TOP0 = INV_T0 + MULT_LATENCY + 1;

    logic signed [27:0] top_term  [0:3];
    logic signed [8:0]  top_exp   [0:2];
    logic signed [8:0]  top_diag  [0:1];
    logic [1:0]         top_live;
    logic signed [8:0]  top_off;
    logic               top_off_live;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            top_term[i] = top_sel ? term[0][i] : term[1][i];
        end
        for (int i = 0; i < 3; i++) begin
            top_exp[i] = top_sel ? term_exp[0][i] : term_exp[1][i];
        end
        // the diagonal terms are never negative
        for (int i = 0; i < 2; i++) begin
            top_diag[i] = top_exp[i] + 9'(lead32({4'd0, top_term[i]}));
            top_live[i] = top_term[i] != 28'sd0;
        end
        top_off_live = top_term[2] != 28'sd0 || top_term[3] != 28'sd0;
    end

    assign top_off = top_exp[2] + 9'(pair_lead);

    for (genvar r = 0; r < 2; r++) begin : g_top
        logic signed [8:0] held_diag [0:1];
        logic [1:0]        held_live;
        logic signed [8:0] held_off;
        logic              held_off_live;

        always_ff @(posedge a_clock[(r == 0) ? TOP0 : INV_D2 + MULT_LATENCY]) begin
            held_diag[0]  <= top_diag[0];
            held_diag[1]  <= top_diag[1];
            held_live     <= top_live;
            held_off      <= top_off;
            held_off_live <= top_off_live;
        end

        assign diag_top[r][0] = held_diag[0];
        assign diag_top[r][1] = held_diag[1];
        assign diag_live[r]   = held_live;
        assign off_top[r]     = held_off;
        assign off_live[r]    = held_off_live;
    end

    logic signed [8:0] det_scale;
    logic signed [8:0] scale00;
    logic signed [8:0] scale11;
    logic signed [8:0] scale01;

    always_ff @(posedge a_clock[ALIGN]) begin
        det_scale <= scale_of({d2_live, diag_live[1][1], diag_live[1][0], diag_live[0][1], diag_live[0][0]},
                              diag_top[0][0], diag_top[0][1], diag_top[1][0], diag_top[1][1], d2_top, 1'b1);
        scale00   <= scale_of({3'b000, diag_live[1][0], diag_live[0][0]}, diag_top[0][0], diag_top[1][0],
                              9'sd0, 9'sd0, 9'sd0, 1'b1);
        scale11   <= scale_of({3'b000, diag_live[1][1], diag_live[0][1]}, diag_top[0][1], diag_top[1][1],
                              9'sd0, 9'sd0, 9'sd0, 1'b1);
        scale01   <= scale_of({3'b000, off_live}, off_top[0], off_top[1], 9'sd0, 9'sd0, 9'sd0, 1'b0);
    end

    // shifts run from -30 (the largest term moves up to bit 30) to beyond the term's width
    function automatic logic signed [7:0] align_shift(input logic signed [8:0] scale, input logic signed [8:0] exponent);
        logic signed [9:0] shift;
        shift = 10'(scale) - 10'(exponent);
        return (shift > 10'sd40) ? 8'sd40 : 8'(shift);
    endfunction

    // floor(2 t / 2^k), which stays below bit 33 because a term sits at bit 30 at most
    function automatic logic signed [37:0] aligned(input logic signed [27:0] value, input logic signed [7:0] shift);
        if (shift < 0) begin
            return 38'(34'(value) <<< 8'(8'sd1 - shift));
        end
        return (38'(value) <<< 1) >>> 8'(shift);
    endfunction

    // sum + rnd(t, k) as floor((2 sum + floor(2 t / 2^k) + 1) / 2)
    function automatic logic signed [35:0] add_rounded(input logic signed [35:0] sum, input logic signed [37:0] twice);
        return 36'(((38'(sum) <<< 1) + twice + 38'sd1) >>> 1);
    endfunction

    // alignments through one shifter and adder: det M from d2, the four diagonal terms and 1 in stage A,
    // then M_00, M_11 and the two parts of M_01 in the next frame, while stage B still waits for them
    // Each step's term is shifted and registered a cycle ahead and added in the next cycle.
    logic               det_load;
    logic               m_load;
    logic [2:0]         det_item;
    logic [2:0]         m_item;
    logic signed [27:0] next_term;
    logic signed [8:0]  next_scale;
    logic signed [8:0]  next_exp;
    logic [6:0]         next_unit;
    logic               next_first;
    logic signed [37:0] align_twice;
    logic [6:0]         align_unit;
    logic               align_first;
    logic               load_clk;

    // The alignment's load windows and item counts are registered a phase ahead from the frame
    // phase, ANDed with the valid bit of the stage that loads in each window (and the items with
    // their window), since the alignment loads only then; from the frame phase's compares they
    // reached align_twice through its fan-out (22 endpoints at -0.569 ns at run eq_lane 30's
    // global route). An assertion below holds them to the decode of the present phase.
    function automatic logic [7:0] align_controls_of(input logic [4:0] phase, input logic a_on, input logic b_on);
        logic det_on;
        logic m_on;
        det_on = a_on && phase > 5'(ALIGN) && phase <= 5'(ALIGN + 5);
        m_on   = b_on && phase >= 5'(M_LOAD) && phase < 5'(M_LOAD + 8);
        return {det_on, m_on, det_on ? 3'(phase - 5'(ALIGN + 1)) : 3'd0, m_on ? 3'(phase - 5'(M_LOAD)) : 3'd0};
    endfunction

    always_comb begin
        next_term  = 28'(term[1][1]);
        next_scale = det_scale;
        next_exp   = term_exp[1][1];
        next_unit  = 7'd127;
        next_first = 1'b0;
        if (det_load) begin
            case (det_item)
                3'd0: begin
                    next_term  = d2_value;
                    next_exp   = d_exp;
                    next_unit  = unit_bit(det_scale);
                    next_first = 1'b1;
                end
                3'd1: begin
                    next_term = 28'(term[0][0]);
                    next_exp  = term_exp[0][0];
                end
                3'd2: begin
                    next_term = 28'(term[0][1]);
                    next_exp  = term_exp[0][1];
                end
                3'd3: begin
                    next_term = 28'(term[1][0]);
                    next_exp  = term_exp[1][0];
                end
                default: begin
                end
            endcase
        end else begin
            // items in pairs, chain 0 then chain 1: k00, k11, k01 re and k01 im
            next_term  = 28'(term[m_item[0]][m_item[2:1]]);
            next_exp   = term_exp[m_item[0]][(m_item[2:1] == 2'd3) ? 2'd2 : m_item[2:1]];
            next_first = !m_item[0];
            case (m_item[2:1])
                2'd0: begin
                    next_scale = scale00;
                    next_unit  = unit_bit(scale00);
                end
                2'd1: begin
                    next_scale = scale11;
                    next_unit  = unit_bit(scale11);
                end
                default: begin
                    next_scale = scale01;
                end
            endcase
        end
    end

    eq_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (det_load || m_load),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
        align_twice <= aligned(next_term, align_shift(next_scale, next_exp));
        align_unit  <= next_unit;
        align_first <= next_first;
    end

    logic signed [35:0] det_sum;
    logic signed [35:0] sum00;
    logic signed [35:0] sum11;
    logic signed [35:0] sum01 [0:1];
    logic signed [35:0] align_base;
    logic signed [35:0] align_sum;
    logic               det_clk;
    logic               sum_clk [0:3];

    always_comb begin
        align_base = det_sum;
        if (align_first) begin
            align_base = 36'(1) << align_unit;
        end else if (at[M_LOAD + 2]) begin
            align_base = sum00;
        end else if (at[M_LOAD + 4]) begin
            align_base = sum11;
        end else if (at[M_LOAD + 6]) begin
            align_base = sum01[0];
        end else if (at[M_LOAD + 8]) begin
            align_base = sum01[1];
        end
    end

    assign align_sum = add_rounded(align_base, align_twice);

    eq_clock_gate u_det_gate (
        .clk       (clk),
        .enable    (a_valid && tail_phase > 5'(ALIGN + 1)),
        .scan_en   (scan_en),
        .gated_clk (det_clk)
    );

    always_ff @(posedge det_clk) begin
        det_sum <= align_sum;
    end

    for (genvar i = 0; i < 4; i++) begin : g_sum
        eq_clock_gate u_gate (
            .clk       (clk),
            .enable    (b_valid && (at[M_LOAD + 1 + 2 * i] || at[M_LOAD + 2 + 2 * i])),
            .scan_en   (scan_en),
            .gated_clk (sum_clk[i])
        );
    end

    always_ff @(posedge sum_clk[0]) begin
        sum00 <= align_sum;
    end

    always_ff @(posedge sum_clk[1]) begin
        sum11 <= align_sum;
    end

    logic signed [35:0] sum01_re;
    logic signed [35:0] sum01_im;

    always_ff @(posedge sum_clk[2]) begin
        sum01_re <= align_sum;
    end

    always_ff @(posedge sum_clk[3]) begin
        sum01_im <= align_sum;
    end

    assign sum01[0] = sum01_re;
    assign sum01[1] = sum01_im;

    // pairs by phase: det H, the kernel cross products, the k01 terms and M_01
    logic signed [35:0] pair_first;
    logic signed [35:0] pair_second;

    always_comb begin
        pair_first  = sum01[0];
        pair_second = sum01[1];
        if (pair_sel[0]) begin
            pair_first  = 36'(deth[0]);
            pair_second = 36'(deth[1]);
        end else if (pair_sel[1]) begin
            pair_first  = 36'(kernel[2]);
            pair_second = 36'(kernel[3]);
        end else if (pair_sel[2]) begin
            pair_first  = 36'(top_term[2]);
            pair_second = 36'(top_term[3]);
        end
    end

    assign pair_lead = larger(lead_magnitude(pair_first), lead_magnitude(pair_second));

    // block shifts of the entries of M, rounded two cycles later
    logic [4:0] block00;
    logic [4:0] block11;
    logic [4:0] block01;

    always_ff @(posedge b_clock[M_BLOCK]) begin
        block00 <= block_of(lead36(sum00));
        block11 <= block_of(lead36(sum11));
        block01 <= block_of(pair_lead);
    end

    // two block rounders by phase; the kernel mantissas are rounded ahead into km and M into b_m
    localparam int KM0 = INV_K0 + MULT_LATENCY + 3;
    localparam int KM1 = INV_K1 + MULT_LATENCY + 3;

    always_comb begin
        block_value[0]  = 36'(d1_value);
        block_amount[0] = d1_block;
        block_value[1]  = sum01[0];
        block_amount[1] = block01;
        if (round_sel[0]) begin
            block_value[0]  = 36'(hold_power[0]);
            block_amount[0] = n_shift[0];
        end else if (round_sel[1]) begin
            block_value[0]  = 36'(deth[0]);
            block_amount[0] = deth_shift;
        end else if (round_sel[2]) begin
            block_value[0]  = 36'(kernel[0]);
            block_amount[0] = k_block[0];
        end else if (r0_sel[0]) begin
            block_value[0]  = 36'(n_value);
            block_amount[0] = n_block;
        end else if (r0_sel[1]) begin
            block_value[0]  = 36'(kernel[3]);
            block_amount[0] = k_block[2];
        end else if (r0_sel[2]) begin
            block_value[0]  = sum11;
            block_amount[0] = block11;
        end else if (r0_sel[3]) begin
            block_value[0]  = sum01[1];
            block_amount[0] = block01;
        end
        if (round_sel[0]) begin
            block_value[1]  = 36'(hold_power[1]);
            block_amount[1] = n_shift[1];
        end else if (round_sel[1]) begin
            block_value[1]  = 36'(deth[1]);
            block_amount[1] = deth_shift;
        end else if (round_sel[2]) begin
            block_value[1]  = 36'(kernel[1]);
            block_amount[1] = k_block[1];
        end else if (r1_sel[0]) begin
            block_value[1]  = 36'(kernel[2]);
            block_amount[1] = k_block[2];
        end else if (r1_sel[1]) begin
            block_value[1]  = sum00;
            block_amount[1] = block00;
        end
    end

    logic signed [15:0] km [0:3];
    logic               km_clk [0:3];

    for (genvar i = 0; i < 4; i++) begin : g_km
        localparam int FIRST = (i < 2) ? KM0 : KM0 + i - 1;
        localparam int SECOND = (i < 2) ? KM1 : KM1 + 1;

        eq_clock_gate u_gate (
            .clk       (clk),
            .enable    (a_valid && (at[FIRST] || at[SECOND])),
            .scan_en   (scan_en),
            .gated_clk (km_clk[i])
        );

        logic signed [15:0] held;

        always_ff @(posedge km_clk[i]) begin
            held <= block_result[(i == 0 || i == 3) ? 0 : 1];
        end

        assign km[i] = held;
    end

    // stage B input, the end of stage A moves into it
    logic               b_start;
    logic [8:0]         b_address;
    logic [127:0]       b_channel;
    logic [4:0]         b_ep [0:1];
    logic [10:0]        b_mp [0:1];
    logic signed [8:0]  b_scale00;
    logic signed [8:0]  b_scale11;
    logic signed [8:0]  b_scale01;
    logic signed [15:0] b_m [0:3];
    logic               b_clk;

    eq_clock_gate u_b_gate (
        .clk       (clk),
        .enable    (a_valid && at[31]),
        .scan_en   (scan_en),
        .gated_clk (b_clk)
    );

    always_ff @(posedge b_clk) begin
        b_start     <= a_start;
        b_address   <= a_address;
        b_channel   <= a_channel;
        b_ep[0]     <= p_ep[0];
        b_ep[1]     <= p_ep[1];
        b_mp[0]     <= p_mp[0];
        b_mp[1]     <= p_mp[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else if (at[31]) begin
            b_valid <= a_valid;
        end
    end

    // Phase selects of the two block rounders, the pair search and the top search, registered a
    // phase ahead. The phase word rotates, so the next cycle's phase is known a cycle early, and
    // each select comes from a register of its own beside its mux rather than through the phase
    // word's decode and fan-out across the lane. Each select is its phases ANDed with the valid bit
    // of the stage that reads it at those phases. Every register that loads from a rounder or a
    // search, and every operand pick of a rounder's result, loads only while that stage is valid,
    // and no two selects of one mux share a phase, so the valid term changes nothing that is
    // loaded; without it, a select of a single phase would equal a bit of the phase word, and
    // synthesis would merge the two registers. The selects that both rounders share are one
    // register each, since synthesis would merge two equal ones. An assertion below holds every select to the same
    // decode of the present phase.
    function automatic logic [12:0] selects_of(input logic [31:0] phase, input logic a_on, input logic b_on);
        logic [2:0] both;
        logic [3:0] r0;
        logic [1:0] r1;
        logic [2:0] pair;
        logic       top;
        // inputs that both rounders take at one phase: the error powers, det H and the kernel squares.
        // det H is selected from two phases ahead of INV_N, where neither rounder's result is read,
        // so that its select has settled for three edges when the operands take the result.
        both[0] = a_on && phase[1];
        both[1] = a_on && (phase[INV_N - 2] || phase[INV_N - 1] || phase[INV_N]);
        both[2] = a_on && (phase[KM0] || phase[KM1]);
        r0[0]   = a_on && phase[INV_N + MULT_LATENCY + 3];
        r0[1]   = a_on && (phase[KM0 + 2] || phase[KM1 + 1]);
        r0[2]   = b_on && phase[M_BLOCK + 3];
        r0[3]   = b_on && phase[M_BLOCK + 4];
        r1[0]   = a_on && (phase[KM0 + 1] || phase[KM1 + 1]);
        r1[1]   = b_on && phase[M_BLOCK + 2];
        pair[0] = a_on && phase[INV_DETH + MULT_LATENCY + 1];
        pair[1] = a_on && (phase[INV_K0 + 2 + MULT_LATENCY] || phase[INV_K1 + 2 + MULT_LATENCY]);
        pair[2] = a_on && (phase[TOP0] || phase[INV_D2 + MULT_LATENCY]);
        // the top search's input is read only at TOP0 and INV_D2 + MULT_LATENCY, so its select is
        // set from five phases ahead of TOP0 and has settled for several edges at every reader
        top     = a_on && (phase[TOP0 - 5] || phase[TOP0 - 4] || phase[TOP0 - 3] || phase[TOP0 - 2]
                           || phase[TOP0 - 1] || phase[TOP0]);
        return {both, r0, r1, pair, top};
    endfunction

    logic [12:0] selects_next;

    // the phase word, a_valid and b_valid as they stand after the next edge
    assign selects_next = selects_of({tail_at[30:0], tail_at[31]}, at[31] ? a_take : a_valid,
                                     at[31] ? a_valid : b_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {det_load, m_load, det_item, m_item} <= '0;
        end else begin
            {det_load, m_load, det_item, m_item} <= align_controls_of(tail_phase + 5'd1, at[31] ? a_take : a_valid,
                                                                      at[31] ? a_valid : b_valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_sel <= '0;
            r0_sel    <= '0;
            r1_sel    <= '0;
            pair_sel  <= '0;
            top_sel   <= 1'b0;
        end else begin
            {round_sel, r0_sel, r1_sel, pair_sel, top_sel} <= selects_next;
        end
    end

    // stage B: r = 1 / det M, A = adj(M) r, then the weights 1 / A_ss
    logic [4:0]         u_shift;
    logic [15:0]        r0;
    logic signed [15:0] correction;
    logic signed [15:0] r_value;
    logic signed [31:0] p_off  [0:1];
    logic signed [8:0]  a_scale;
    logic [4:0]         w_exp  [0:1];
    logic signed [15:0] a_off  [0:1];
    logic [15:0]        w_seed [0:1];
    logic signed [15:0] w_corr [0:1];
    logic [10:0]        w_mw   [0:1];

    // det M, M and their scales are read from stage A in the first cycles of the frame, before its
    // next alignment starts, since the last of them are only complete at phase 31
    always_ff @(posedge b_clock[0]) begin
        u_shift   <= 5'(lead36(det_sum) - 6'd14);
        a_scale   <= -9'sd29 - det_scale - 9'(lead36(det_sum) - 6'd14);
    end

    always_ff @(posedge b_clock[M_BLOCK + 1]) begin
        b_scale00 <= scale00 + 9'(block00);
        b_scale11 <= scale11 + 9'(block11);
        b_scale01 <= scale01 + 9'(block01);
    end

    always_ff @(posedge b_clock[1]) begin
        u_value <= 16'(det_sum >> u_shift);
    end

    // M_00, M_11 and the two parts of M_01
    for (genvar i = 0; i < 4; i++) begin : g_m
        logic signed [15:0] held;

        always_ff @(posedge b_clock[M_BLOCK + 2 + (i + 1) / 2]) begin
            held <= block_result[(i % 2 == 1) ? 0 : 1];
        end

        assign b_m[i] = held;
    end

    always_ff @(posedge b_clock[2]) begin
        r0 <= seed_value;
    end

    always_ff @(posedge b_clock[INV_R1 + MULT_LATENCY]) begin
        correction <= step_corr[1];
    end

    always_ff @(posedge b_clock[INV_R2 + MULT_LATENCY]) begin
        r_value <= step_recip[1];
    end

    always_ff @(posedge b_clock[INV_A + MULT_LATENCY]) begin
        p_off[0] <= -product[2];
        p_off[1] <= -product[3];
    end

    // diagonal mantissas and exponents, A_00 from M_11 r straight from its product and A_11 from M_00 r
    // a cycle later from a copy
    localparam int DIAG = INV_A + MULT_LATENCY;

    logic signed [31:0] diag_copy;
    logic signed [31:0] diag_product;
    logic [5:0]         diag_top_bit;
    logic signed [15:0] diag_mantissa;
    logic signed [8:0]  diag_exponent;
    logic signed [32:0] diag_shifted;
    logic               diag_carry;
    logic [4:0]         diag_exp_next;
    logic [14:0]        diag_mant_next;

    always_ff @(posedge b_clock[DIAG]) begin
        diag_copy <= product[1];
    end

    assign diag_product = at[DIAG] ? product[0] : diag_copy;
    assign diag_top_bit = lead32(diag_product);

    // The rounding is written out here, so that its carry into bit 14, which renormalizes the
    // mantissa, is read from the shifted value beside the adder and not from its sum.
    assign diag_shifted  = (33'(diag_product) <<< 1) >>> 5'(diag_top_bit - 6'd13);
    assign diag_mantissa = 16'((diag_shifted >>> 1) + 33'(diag_shifted[0]));
    assign diag_carry    = diag_shifted[0] ? diag_shifted[16:1] == 16'h3fff : diag_shifted[16:1] == 16'h4000;

    assign diag_exponent = -(9'(diag_top_bit) + (at[DIAG] ? b_scale11 : b_scale00) + a_scale + 9'sd1);

    always_comb begin
        if (diag_carry) begin
            if (diag_exponent - 9'sd1 < 9'sd0) begin
                diag_exp_next  = 5'd0;
                diag_mant_next = 15'd16383;
            end else if (diag_exponent - 9'sd1 > 9'sd31) begin
                diag_exp_next  = 5'd31;
                diag_mant_next = 15'd8192;
            end else begin
                diag_exp_next  = 5'(diag_exponent - 9'sd1);
                diag_mant_next = 15'd8192;
            end
        end else if (diag_exponent < 9'sd0) begin
            diag_exp_next  = 5'd0;
            diag_mant_next = 15'd16383;
        end else if (diag_exponent > 9'sd31) begin
            diag_exp_next  = 5'd31;
            diag_mant_next = 15'd8192;
        end else begin
            diag_exp_next  = 5'(diag_exponent);
            diag_mant_next = 15'(diag_mantissa);
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_diag
        logic [4:0]  held_exp;
        logic [14:0] held_mant;

        always_ff @(posedge b_clock[DIAG + s]) begin
            held_exp  <= diag_exp_next;
            held_mant <= diag_mant_next;
        end

        assign w_exp[s]  = held_exp;
        assign w_mant[s] = held_mant;
    end

    // off-diagonal, one part per cycle through one rounder
    logic [4:0]         off_exp;
    logic               off_part;
    logic signed [9:0]  off_full;
    logic signed [6:0]  off_shift;
    logic signed [14:0] off_value;

    assign off_exp  = 5'((6'(w_exp[0]) + 6'(w_exp[1])) >> 1);
    assign off_part = at[INV_W1 + 1];
    assign off_full = -(10'(b_scale01) + 10'(a_scale) + 10'(off_exp) + 10'sd14);

    always_ff @(posedge b_clock[INV_W1 - 1]) begin
        off_shift <= (off_full > 10'sd40) ? 7'sd40 : (off_full < -10'sd16) ? -7'sd16 : 7'(off_full);
    end

    lane_round #(
        .IN    (32),
        .SHIFT (7),
        .LEFT  (16),
        .OUT   (15)
    ) u_off_round (
        .value  (off_part ? p_off[1] : p_off[0]),
        .shift  (off_shift),
        .result (off_value)
    );

    logic signed [15:0] off_first;
    logic signed [15:0] off_second;

    always_ff @(posedge b_clock[INV_W1]) begin
        off_first <= 16'(off_value);
    end

    always_ff @(posedge b_clock[INV_W1 + 1]) begin
        off_second <= 16'(off_value);
    end

    assign a_off[0] = off_first;
    assign a_off[1] = off_second;

    for (genvar s = 0; s < 2; s++) begin : g_weight
        logic [15:0]        held_seed;
        logic signed [15:0] held_corr;
        logic [10:0]        held_mw;
        logic signed [35:0] weight;

        assign weight = round_by(36'(step_recip[s]), 4);

        always_ff @(posedge b_clock[INV_W1 - 2 + s]) begin
            held_seed <= seed_value;
        end

        always_ff @(posedge b_clock[INV_W1 + MULT_LATENCY]) begin
            held_corr <= step_corr[s];
        end

        always_ff @(posedge b_clock[INV_W2 + MULT_LATENCY]) begin
            held_mw <= (weight > 36'sd2047) ? 11'd2047 : 11'(weight);
        end

        assign w_seed[s] = held_seed;
        assign w_corr[s] = held_corr;
        assign w_mw[s]   = held_mw;
    end

    logic signed [31:0] corr_step  [0:1];
    logic [15:0]        recip_seed [0:1];
    logic signed [31:0] recip_step [0:1];

    assign corr_step[0]  = at[INV_N1 + MULT_LATENCY] ? product[2] : product[0];
    assign corr_step[1]  = at[INV_R1 + MULT_LATENCY] ? product[4] : product[1];
    assign recip_seed[0] = at[INV_N2 + MULT_LATENCY] ? s_seed : w_seed[0];
    assign recip_seed[1] = at[INV_R2 + MULT_LATENCY] ? r0 : w_seed[1];
    assign recip_step[0] = product[0];
    assign recip_step[1] = at[INV_R2 + MULT_LATENCY] ? product[2] : product[1];

    for (genvar i = 0; i < 2; i++) begin : g_step
        assign step_corr[i]  = correction_of(corr_step[i]);
        assign step_recip[i] = newton_step(recip_seed[i], recip_step[i]);
    end

    // write request and report
    logic       done;
    logic       b_open;
    logic [7:0] snr_low;

    assign done = b_valid && at[DONE];

    logic [7:0] snr_next;

    logic [4:0]  snr_exp;
    logic [10:0] snr_mw;

    assign snr_exp  = at[DONE] ? w_exp[0] : w_exp[1];
    assign snr_mw   = at[DONE] ? w_mw[0] : w_mw[1];
    assign snr_next = snr_code(snr_exp, snr_mw);

    always_ff @(posedge b_clock[DONE]) begin
        snr_low <= snr_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request <= 1'b0;
            b_open        <= 1'b0;
            snr_valid     <= 1'b0;
            snr_addr      <= '0;
            snr_data      <= '0;
            init_pending  <= 1'b0;
            init_writing  <= 1'b0;
            init_address  <= '0;
            init_busy     <= 1'b0;
        end else begin
            // the two codes share one unit, stream 0 first
            snr_valid <= b_valid && at[DONE + 1] && !b_start;
            if (b_valid && at[DONE + 1] && !b_start) begin
                snr_addr <= b_address;
                snr_data <= {snr_next, snr_low};
            end
            if (init_start) begin
                init_pending <= 1'b1;
                init_busy    <= 1'b1;
            end else if (a_take && !hold_valid) begin
                init_pending <= 1'b0;
            end
            if (done) begin
                write_request <= 1'b1;
                init_writing  <= b_start;
                init_address  <= '0;
            end else if (write_taken) begin
                if (init_writing && init_address != 9'(MAP_WORDS - 1)) begin
                    init_address <= init_address + 9'd1;
                end else begin
                    write_request <= 1'b0;
                    b_open        <= 1'b0;
                    init_writing  <= 1'b0;
                    if (init_writing) begin
                        init_busy <= 1'b0;
                    end
                end
            end
            if (a_valid && at[31]) begin
                b_open <= !a_start;
            end
        end
    end

    assign write_address = init_writing ? init_address : b_address;
    assign write_channel = b_channel;
    assign write_inverse = {a_off[1], a_off[0], 1'b0, w_mant[1], 1'b0, w_mant[0]};
    assign write_noise   = {w_exp[1], w_mw[1], w_exp[0], w_mw[0], b_ep[1], b_mp[1], b_ep[0], b_mp[0]};

    // groups between the tracker and their map write
    assign pending_valid[0]   = hold_valid;
    assign pending_address[0] = hold_address;
    assign pending_valid[1]   = a_valid && !a_start;
    assign pending_address[1] = a_address;
    assign pending_valid[2]   = b_open;
    assign pending_address[2] = b_address;

    assign busy = hold_valid || a_valid || b_open || write_request || init_pending || init_busy;

    // checks start after the first edge, when the top's reset register has acted
    logic checks_armed = 1'b0;
    always @(posedge clk) checks_armed <= 1'b1;

    // one group per frame in each stage, and every write lands before the next one is due
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(handoff_valid && hold_valid && !a_take))
        else $error("inverter handoff overrun");
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(a_valid && at[31] && write_request && !write_taken))
        else $error("map write still pending");

    // the registered alignment controls equal their decode of the present phase and valid bits
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        {det_load, m_load, det_item, m_item} == align_controls_of(tail_phase, a_valid, b_valid))
        else $error("alignment controls apart from phase %0d", tail_phase);

    // the registered phase selects equal their decode of the present phase and valid bits
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        {round_sel, r0_sel, r1_sel, pair_sel, top_sel} == selects_of(tail_at, a_valid, b_valid))
        else $error("phase selects %h apart from phase %0d", {round_sel, r0_sel, r1_sel, pair_sel, top_sel}, tail_phase);

    // Multicycle paths through the block rounders into the multiplier operands. An operand takes a
    // rounder's result only at INV_N (multipliers 3 and 4, det H) and at INV_D2 (multiplier 2,
    // rounder 0's default input, d1). The lane's func constraints give the paths from the
    // rounders' select registers three cycles for setup, from det H and its shift two, and from
    // d1_value and d1_block four; these hold them to it: wherever an operand may take a rounder's
    // result, none of those registers has changed at the edges that the cycles cover.
    logic rounder_picked;
    logic d1_picked;

    assign rounder_picked = a_valid && (at[INV_N] || at[INV_D2]);
    assign d1_picked      = rounder_picked && round_sel == '0 && r0_sel == '0;

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        rounder_picked |-> $stable({round_sel, r0_sel, r1_sel}) && $past($stable({round_sel, r0_sel, r1_sel})))
        else $error("rounder select changed within two cycles of an operand capture at phase %0d", tail_phase);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        rounder_picked |-> $stable(deth[0]) && $stable(deth[1]) && $stable(deth_shift))
        else $error("det H changed within a cycle of an operand capture at phase %0d", tail_phase);

    // At those captures the rounders take det H (INV_N) or rounder 0's default input d1 (INV_D2)
    // and nothing else, so the paths from their other inputs into the operands carry no change
    // that an operand takes: the func constraints make them false for setup.
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        rounder_picked |-> {round_sel, r0_sel, r1_sel} == (at[INV_N] ? {3'b010, 4'b0000, 2'b00} : '0))
        else $error("a rounder takes another input at an operand capture at phase %0d", tail_phase);

    // The top search's select changes only where no register that it reaches loads at the next
    // two edges: the func constraints give its paths three cycles.
    logic top_read;

    assign top_read = (a_valid && (at[INV_DETH + MULT_LATENCY + 1] || at[INV_K0 + 2 + MULT_LATENCY]
                                   || at[INV_K1 + 2 + MULT_LATENCY] || at[TOP0] || at[INV_D2 + MULT_LATENCY]))
                      || (b_valid && at[M_BLOCK]);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        top_read |-> $stable(top_sel) && $past($stable(top_sel)))
        else $error("top search select changed within two cycles of a load at phase %0d", tail_phase);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        d1_picked |-> $stable(d1_value) && $stable(d1_block) && $past($stable(d1_value)) && $past($stable(d1_block))
                      && $past($stable(d1_value), 2) && $past($stable(d1_block), 2))
        else $error("d1 changed within three cycles of its operand capture at phase %0d", tail_phase);

    // operands on the tail multipliers, each source gated by its phase and ORed, since the phases never overlap
    logic signed [15:0] k0_cross [0:2][0:1];
    logic signed [15:0] k1_cross [0:2][0:1];

    function automatic logic [31:0] pick(input logic select, input logic signed [15:0] a, input logic signed [15:0] b);
        return select ? {a, b} : 32'd0;
    endfunction

    // conj(H[r][0]) H[r][1]
    for (genvar r = 0; r < 2; r++) begin : g_cross
        logic signed [15:0] terms [0:2][0:1];

        assign terms[0][0] = a_h_re[r][1];
        assign terms[0][1] = a_h_re[r][0] - a_h_im[r][0];
        assign terms[1][0] = a_h_re[r][0];
        assign terms[1][1] = a_h_im[r][1] - a_h_re[r][1];
        assign terms[2][0] = -a_h_im[r][0];
        assign terms[2][1] = a_h_re[r][1] + a_h_im[r][1];

        for (genvar i = 0; i < 3; i++) begin : g_item
            if (r == 0) begin : g_first_row
                assign k0_cross[i][0] = terms[i][0];
                assign k0_cross[i][1] = terms[i][1];
            end else begin : g_second_row
                assign k1_cross[i][0] = terms[i][0];
                assign k1_cross[i][1] = terms[i][1];
            end
        end
    end

    logic go_a;
    logic go_b;
    logic start_n1;
    logic start_n2;
    logic [31:0] pair [0:TAIL_MULT-1];

    assign go_a     = a_valid;
    assign go_b     = b_valid;
    assign start_n1 = go_a && at[INV_N1] && a_start;
    assign start_n2 = go_a && at[INV_N2] && a_start;

    // multiplier 0
    assign pair[0] = pick(go_a && at[INV_DETH], a_h_re[1][1], a_h_re[0][0] + a_h_im[0][0])
                   | pick(go_a && at[INV_N2] && !a_start, 16'(a_mp[0]), n_t[0])
                   | pick(start_n2, s_seed, s_corr)
                   | pick(go_a && at[INV_K0 + 1], k0_cross[0][0], k0_cross[0][1])
                   | pick(go_a && at[INV_T0], km[0], 16'(p_mp[0]))
                   | pick(go_b && at[INV_A], b_m[1], r_value)
                   | pick(go_b && at[INV_W1], {w_mant[0], 1'b0}, w_seed[0])
                   | pick(go_b && at[INV_W2], w_seed[0], w_corr[0]);

    // multiplier 1
    assign pair[1] = pick(go_a && at[INV_DETH], a_h_re[0][0], a_h_im[1][1] - a_h_re[1][1])
                   | pick(go_a && at[INV_N2], 16'(a_mp[1]), n_t[1])
                   | pick(go_a && at[INV_K0 + 1], k0_cross[1][0], k0_cross[1][1])
                   | pick(go_a && at[INV_T0], km[1], 16'(p_mp[0]))
                   | pick(go_b && at[INV_A], b_m[0], r_value)
                   | pick(go_b && at[INV_W1], {w_mant[1], 1'b0}, w_seed[1])
                   | pick(go_b && at[INV_W2], w_seed[1], w_corr[1]);

    // multiplier 2
    assign pair[2] = pick(go_a && at[INV_DETH], a_h_im[0][0], a_h_re[1][1] + a_h_im[1][1])
                   | pick(go_a && at[INV_N1] && !a_start, 16'(a_mp[0]), n_gm[0])
                   | pick(start_n1, s_u, s_seed)
                   | pick(go_a && at[INV_K0], a_h_re[0][0], a_h_re[0][0])
                   | pick(go_a && at[INV_K0 + 1], k0_cross[2][0], k0_cross[2][1])
                   | pick(go_a && at[INV_K1], a_h_re[1][0], a_h_re[1][0])
                   | pick(go_a && at[INV_K1 + 1], k1_cross[0][0], k1_cross[0][1])
                   | pick(go_a && at[INV_T0], km[2], 16'(p_mp[0]))
                   | pick(go_a && at[INV_T1], km[0], 16'(p_mp[1]))
                   | pick(go_a && at[INV_D2], block_result[0], 16'(p_mp[1]))
                   | pick(go_b && at[INV_R2], r0, correction)
                   | pick(go_b && at[INV_A], b_m[2], r_value);

    // multiplier 3
    assign pair[3] = pick(go_a && at[INV_DETH], a_h_re[1][0], a_h_re[0][1] + a_h_im[0][1])
                   | pick(go_a && at[INV_N1], 16'(a_mp[1]), n_gm[1])
                   | pick(go_a && at[INV_K0], a_h_im[0][0], a_h_im[0][0])
                   | pick(go_a && at[INV_N], block_result[0], block_result[0])
                   | pick(go_a && at[INV_K1], a_h_im[1][0], a_h_im[1][0])
                   | pick(go_a && at[INV_K1 + 1], k1_cross[1][0], k1_cross[1][1])
                   | pick(go_a && at[INV_T0], km[3], 16'(p_mp[0]))
                   | pick(go_a && at[INV_T1], km[1], 16'(p_mp[1]))
                   | pick(go_b && at[INV_A], b_m[3], r_value);

    // multiplier 4
    assign pair[4] = pick(go_a && at[INV_DETH], a_h_re[0][1], a_h_im[1][0] - a_h_re[1][0])
                   | pick(go_a && at[INV_K0], a_h_re[0][1], a_h_re[0][1])
                   | pick(go_a && at[INV_N], block_result[1], block_result[1])
                   | pick(go_a && at[INV_K1], a_h_re[1][1], a_h_re[1][1])
                   | pick(go_a && at[INV_K1 + 1], k1_cross[2][0], k1_cross[2][1])
                   | pick(go_a && at[INV_D1], n_m, 16'(p_mp[0]))
                   | pick(go_a && at[INV_T1], km[2], 16'(p_mp[1]))
                   | pick(go_b && at[INV_R1], u_value, r0);

    // multiplier 5
    assign pair[5] = pick(go_a && at[INV_DETH], a_h_im[0][1], a_h_re[1][0] + a_h_im[1][0])
                   | pick(go_a && at[INV_K0], a_h_im[0][1], a_h_im[0][1])
                   | pick(go_a && at[INV_K1], a_h_im[1][1], a_h_im[1][1])
                   | pick(go_a && at[INV_T1], km[3], 16'(p_mp[1]));

    for (genvar m = 0; m < TAIL_MULT; m++) begin : g_operand
        assign operand_a[m] = pair[m][31:16];
        assign operand_b[m] = pair[m][15:0];
    end

endmodule
