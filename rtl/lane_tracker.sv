module lane_tracker
    import lane_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic [4:0]                   tail_phase,

    // group contexts
    input  logic                         track_context,
    input  logic [1:0][1:0]              context_state,
    input  logic [1:0][127:0]            context_channel,
    input  logic [1:0][31:0]             context_noise,
    input  logic [1:0][8:0]              context_address,
    input  logic [1:0][2:0]              context_mu_h,
    input  logic [1:0][2:0]              context_mu_n,
    input  logic [1:0][2:0]              context_base,
    output logic [1:0]                   context_release,

    // input buffer
    input  logic [3:0]                   free_ptr,
    input  logic [7:0]                   entry_detected,
    output logic [2:0]                   track_index,
    input  logic [47:0]                  track_data,
    input  logic [7:0]                   track_order,
    input  logic                         track_train,
    input  logic [3:0]                   track_known,
    input  logic [31:0]                  track_decision,
    output logic                         track_free,

    // tail multipliers
    output logic [TAIL_MULT-1:0][15:0]   operand_a,
    output logic [TAIL_MULT-1:0][15:0]   operand_b,
    input  logic [TAIL_MULT-1:0][31:0]   product_in,

    // finished group
    output logic                         handoff_valid,
    output logic [127:0]                 handoff_channel,
    output logic [1:0][31:0]             handoff_power,
    output logic [31:0]                  handoff_noise,
    output logic [8:0]                   handoff_address,
    output logic [2:0]                   handoff_mu_n,

    output logic [8:0]                   group_address,
    output logic                         address_held,
    output logic                         busy
);

    // signed views of the products
    logic signed [31:0] product [0:TAIL_MULT-1];

    for (genvar m = 0; m < TAIL_MULT; m++) begin : g_product
        assign product[m] = product_in[m];
    end

    localparam logic [1:0] COMPLETE = 2'd2;

    logic [2:0] phase;

    assign phase = tail_phase[2:0];

    // group and step control
    logic       group_on;
    logic       taken;
    logic [2:0] group_base;
    logic [2:0] step_count;
    logic       step_on;
    logic       step_first;
    logic       step_last;
    logic       prev_on;
    logic       prev_first;
    logic       prev_last;

    logic       take_group;
    logic [2:0] next_entry;
    logic       next_ready;
    logic       start_step;

    assign take_group  = !group_on && context_state[track_context] == COMPLETE;
    assign next_entry  = group_on ? group_base + step_count : context_base[track_context];
    assign next_ready  = next_entry == free_ptr[2:0] && entry_detected[next_entry];
    assign start_step  = phase == 3'(TRACK_LOAD) && (group_on || take_group) && next_ready;
    assign track_index = next_entry;
    assign track_free  = start_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_on   <= 1'b0;
            taken    <= 1'b0;
            group_base <= '0;
            step_count <= '0;
            step_on    <= 1'b0;
            step_first <= 1'b0;
            step_last  <= 1'b0;
            prev_on    <= 1'b0;
            prev_first <= 1'b0;
            prev_last  <= 1'b0;
        end else if (phase == 3'(TRACK_LOAD)) begin
            prev_on    <= step_on;
            prev_first <= step_first;
            prev_last  <= step_last;
            step_on    <= start_step;
            step_first <= start_step && !group_on;
            step_last  <= start_step && group_on && step_count == 3'd3;
            if (start_step) begin
                if (group_on) begin
                    step_count <= step_count + 3'd1;
                    group_on   <= step_count != 3'd3;
                end else begin
                    group_on   <= 1'b1;
                    taken    <= track_context;
                    group_base <= context_base[track_context];
                    step_count <= 3'd1;
                end
            end
        end
    end

    // the first step reads the channel from the context, which it then releases
    logic [127:0] channel_base;

    assign channel_base = step_first ? context_channel[taken] : '0;

    for (genvar c = 0; c < 2; c++) begin : g_release
        assign context_release[c] = step_on && step_first && phase == 3'(TRACK_LOAD) && taken == 1'(c);
    end

    // group fields, copied in the first step after the previous group's handoff
    logic [31:0] group_noise;
    logic [2:0]  group_mu_h;
    logic [2:0]  group_mu_n;

    logic group_clk;

    eq_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (step_on && step_first && phase == 3'd2),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_noise   <= context_noise[taken];
        group_address <= context_address[taken];
        group_mu_h    <= context_mu_h[taken];
        group_mu_n    <= context_mu_n[taken];
    end

    // group_address names a group of the tracker from its copy to the group's handoff; before the
    // copy the taken group's context still holds it, and after the handoff the inverter does
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_held <= 1'b0;
        end else if (step_on && step_first && phase == 3'd2) begin
            address_held <= 1'b1;
        end else if (handoff_valid) begin
            address_held <= 1'b0;
        end
    end

    // step registers: the samples and the decisions or the known points
    logic signed [15:0] y_re [0:1];
    logic signed [15:0] y_im [0:1];
    logic signed [7:0]  d_re [0:1];
    logic signed [7:0]  d_im [0:1];
    logic [47:0]        step_data;
    logic [31:0]        step_point;
    logic [31:0]        point;

    for (genvar s = 0; s < 2; s++) begin : g_point
        logic loaded;

        assign loaded = track_order[4 * s +: 4] != 4'd0;
        assign point[16 * s +: 8]     = !loaded ? 8'd0 : !track_train ? track_decision[16 * s +: 8]
                                        : track_known[2 * s] ? -8'sd32 : 8'sd32;
        assign point[16 * s + 8 +: 8] = !loaded ? 8'd0 : !track_train ? track_decision[16 * s + 8 +: 8]
                                        : track_known[2 * s + 1] ? -8'sd32 : 8'sd32;
    end

    logic step_clk;

    eq_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (start_step),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk) begin
        step_data  <= track_data;
        step_point <= point;
    end

    for (genvar i = 0; i < 2; i++) begin : g_step_fields
        assign y_re[i] = 16'(signed'(step_data[24 * i +: 12]));
        assign y_im[i] = 16'(signed'(step_data[24 * i + 12 +: 12]));
        assign d_re[i] = step_point[16 * i +: 8];
        assign d_im[i] = step_point[16 * i + 8 +: 8];
    end

    // running channel estimate, H[r][s] at field 4 s + 2 r of the channel word
    logic signed [15:0] h_re [0:1][0:1];
    logic signed [15:0] h_im [0:1][0:1];
    logic signed [15:0] base_re [0:1][0:1];
    logic signed [15:0] base_im [0:1][0:1];

    for (genvar r = 0; r < 2; r++) begin : g_base_row
        for (genvar s = 0; s < 2; s++) begin : g_base_col
            assign base_re[r][s] = step_first ? channel_base[16 * (4 * s + 2 * r) +: 16] : h_re[r][s];
            assign base_im[r][s] = step_first ? channel_base[16 * (4 * s + 2 * r + 1) +: 16] : h_im[r][s];
        end
    end

    // errors
    logic signed [14:0] e_re [0:1];
    logic signed [14:0] e_im [0:1];

    // errors, row 0 then row 1: Hd issues at TRACK_HD0 + r and its products come back two cycles later
    logic               error_row;
    logic signed [31:0] e_full_re;
    logic signed [31:0] e_full_im;

    // y 2^10 - H d + 32 as one sum of the products, so that a single carry chain follows the adder tree.
    // The row select is registered a phase ahead, so that it comes from a register beside the adder
    // rather than through the frame phase's fan-out across the lane (28 of these registers were
    // among the lane's failing endpoints at placement on run eq_lane 29, from u_schedule.tail_phase).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_row <= 1'b0;
        end else begin
            error_row <= phase == 3'(TRACK_HD1 + MULT_LATENCY - 1);
        end
    end
    assign e_full_re = ((32'(error_row ? y_re[1] : y_re[0]) <<< 10) + 32'sd32
                        - product[0] + product[2] - product[3] + product[5]) >>> 6;
    assign e_full_im = ((32'(error_row ? y_im[1] : y_im[0]) <<< 10) + 32'sd32
                        - product[0] - product[1] - product[3] - product[4]) >>> 6;

    logic signed [14:0] e_next_re;
    logic signed [14:0] e_next_im;

    assign e_next_re = (e_full_re > 32'sd16383) ? 15'sd16383 : (e_full_re < -32'sd16384) ? -15'sd16384 : 15'(e_full_re);
    assign e_next_im = (e_full_im > 32'sd16383) ? 15'sd16383 : (e_full_im < -32'sd16384) ? -15'sd16384 : 15'(e_full_im);

    for (genvar r = 0; r < 2; r++) begin : g_error
        logic error_clk;
        logic signed [14:0] held_re;
        logic signed [14:0] held_im;

        eq_clock_gate u_error_gate (
            .clk       (clk),
            .enable    (step_on && phase == 3'(TRACK_HD0 + r + MULT_LATENCY)),
            .scan_en   (scan_en),
            .gated_clk (error_clk)
        );

        always_ff @(posedge error_clk) begin
            held_re <= e_next_re;
            held_im <= e_next_im;
        end

        assign e_re[r] = held_re;
        assign e_im[r] = held_im;
    end

    // corrections, row 0 then row 1 through the same rounders
    // The shifted step is registered and added to H a cycle later, which the loop allows because
    // row r is next read by its Hd product at phase r of the following step.
    logic update_row;
    logic update_due;
    logic add_row;
    logic add_due;
    logic correction_clk;

    assign update_row = phase == 3'(TRACK_UP1 + MULT_LATENCY);
    assign update_due = step_on && (phase == 3'(TRACK_UP0 + MULT_LATENCY) || update_row);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_row <= 1'b0;
            add_due <= 1'b0;
        end else begin
            add_row <= update_row;
            add_due <= update_due;
        end
    end

    eq_clock_gate u_correction_gate (
        .clk       (clk),
        .enable    (update_due),
        .scan_en   (scan_en),
        .gated_clk (correction_clk)
    );

    // H + rnd(k, 7 + MU_H) = floor((2 H + floor(k / 2^(6 + MU_H)) + 1) / 2), one adder after the shift
    for (genvar s = 0; s < 2; s++) begin : g_update
        logic signed [24:0] step_sum [0:1];
        logic signed [18:0] step     [0:1];
        logic signed [18:0] held_step [0:1];
        logic signed [19:0] twice    [0:1];
        logic signed [17:0] sum      [0:1];

        assign step_sum[0] = 25'(product[3 * s] - product[3 * s + 2]);
        assign step_sum[1] = 25'(product[3 * s] + product[3 * s + 1]);

        logic signed [15:0] base [0:1];

        assign base[0] = add_row ? base_re[1][s] : base_re[0][s];
        assign base[1] = add_row ? base_im[1][s] : base_im[0][s];

        for (genvar c = 0; c < 2; c++) begin : g_part
            assign step[c] = 19'(step_sum[c] >>> (4'd6 + 4'(group_mu_h)));

            always_ff @(posedge correction_clk) begin
                held_step[c] <= step[c];
            end

            assign twice[c] = (20'(base[c]) <<< 1) + 20'(held_step[c]) + 20'sd1;
            assign sum[c]   = 18'(twice[c] >>> 1);
        end

        for (genvar r = 0; r < 2; r++) begin : g_row
            logic h_clk;
            logic signed [15:0] held_re;
            logic signed [15:0] held_im;

            eq_clock_gate u_h_gate (
                .clk       (clk),
                .enable    (add_due && add_row == 1'(r)),
                .scan_en   (scan_en),
                .gated_clk (h_clk)
            );

            always_ff @(posedge h_clk) begin
                held_re <= (sum[0] > 18'sd16383) ? 16'sd16383 : (sum[0] < -18'sd16384) ? -16'sd16384 : 16'(sum[0]);
                held_im <= (sum[1] > 18'sd16383) ? 16'sd16383 : (sum[1] < -18'sd16384) ? -16'sd16384 : 16'(sum[1]);
            end

            assign h_re[r][s] = held_re;
            assign h_im[r][s] = held_im;
        end
    end

    // error power, row 0 from this step, row 1 completes in the first cycle of the next block
    logic [31:0] power [0:1];

    logic power_clk [0:1];

    eq_clock_gate u_power0_gate (
        .clk       (clk),
        .enable    (step_on && phase == 3'(TRACK_PW0 + MULT_LATENCY)),
        .scan_en   (scan_en),
        .gated_clk (power_clk[0])
    );

    eq_clock_gate u_power1_gate (
        .clk       (clk),
        .enable    (prev_on && phase == 3'((TRACK_PW1 + MULT_LATENCY) % 8)),
        .scan_en   (scan_en),
        .gated_clk (power_clk[1])
    );

    logic [31:0] power_row0;
    logic [31:0] power_row1;

    always_ff @(posedge power_clk[0]) begin
        power_row0 <= (step_first ? 32'd0 : power_row0) + product[0] + product[1];
    end

    always_ff @(posedge power_clk[1]) begin
        power_row1 <= (prev_first ? 32'd0 : power_row1) + product[0] + product[1];
    end

    assign power[0] = power_row0;
    assign power[1] = power_row1;

    // handoff once both power sums of the last step are in
    assign handoff_valid   = prev_on && prev_last && phase == 3'(TRACK_HD1);
    assign handoff_power   = {power[1], power[0]};
    assign handoff_noise   = group_noise;
    assign handoff_address = group_address;
    assign handoff_mu_n    = group_mu_n;

    for (genvar r = 0; r < 2; r++) begin : g_handoff_row
        for (genvar s = 0; s < 2; s++) begin : g_handoff_col
            assign handoff_channel[16 * (4 * s + 2 * r) +: 16]     = h_re[r][s];
            assign handoff_channel[16 * (4 * s + 2 * r + 1) +: 16] = h_im[r][s];
        end
    end

    assign busy = group_on || step_on || prev_on;

    // operands on the tail multipliers 0 to 5
    always_comb begin
        operand_a = '0;
        operand_b = '0;
        if (step_on) begin
            for (int r = 0; r < 2; r++) begin
                if (phase == 3'(TRACK_HD0 + r)) begin
                    for (int s = 0; s < 2; s++) begin
                        operand_a[3 * s]     = 16'(d_re[s]);
                        operand_b[3 * s]     = base_re[r][s] + base_im[r][s];
                        operand_a[3 * s + 1] = base_re[r][s];
                        operand_b[3 * s + 1] = 16'(d_im[s]) - 16'(d_re[s]);
                        operand_a[3 * s + 2] = base_im[r][s];
                        operand_b[3 * s + 2] = 16'(d_re[s]) + 16'(d_im[s]);
                    end
                end
                if (phase == 3'(TRACK_UP0 + r)) begin
                    for (int s = 0; s < 2; s++) begin
                        operand_a[3 * s]     = 16'(d_re[s]);
                        operand_b[3 * s]     = 16'(e_re[r]) + 16'(e_im[r]);
                        operand_a[3 * s + 1] = 16'(e_re[r]);
                        operand_b[3 * s + 1] = -16'(d_im[s]) - 16'(d_re[s]);
                        operand_a[3 * s + 2] = 16'(e_im[r]);
                        operand_b[3 * s + 2] = 16'(d_re[s]) - 16'(d_im[s]);
                    end
                end
            end
            if (phase == 3'(TRACK_PW0) || phase == 3'(TRACK_PW1)) begin
                operand_a[0] = 16'(e_re[phase == 3'(TRACK_PW1)]);
                operand_b[0] = 16'(e_re[phase == 3'(TRACK_PW1)]);
                operand_a[1] = 16'(e_im[phase == 3'(TRACK_PW1)]);
                operand_b[1] = 16'(e_im[phase == 3'(TRACK_PW1)]);
            end
        end
    end

    // each row's correction lands before its next Hd product issues: Hd at 0, H back at 7 of 8
    logic [3:0] row_age [0:1];

    // checks start after the first edge, when the top's reset register has acted
    logic checks_armed = 1'b0;
    always @(posedge clk) checks_armed <= 1'b1;

    // the registered row select equals its decode of the present phase
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) error_row == (phase == 3'(TRACK_HD1 + MULT_LATENCY)))
        else $error("tracker error row select apart from phase %0d", phase);

    for (genvar r = 0; r < 2; r++) begin : g_loop_check
        assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) step_on && phase == 3'(TRACK_HD0 + r) |-> row_age[r] == 4'd0)
            else $error("tracker row %0d issued before its last correction", r);
        assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                         add_due && add_row == 1'(r) |-> row_age[r] <= 4'd8)
            else $error("tracker row %0d step took %0d cycles", r, row_age[r]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_age[r] <= '0;
            end else if (step_on && phase == 3'(TRACK_HD0 + r)) begin
                row_age[r] <= 4'd1;
            end else if (add_due && add_row == 1'(r)) begin
                row_age[r] <= 4'd0;
            end else if (row_age[r] != 4'd0) begin
                row_age[r] <= row_age[r] + 4'd1;
            end
        end
    end

endmodule
