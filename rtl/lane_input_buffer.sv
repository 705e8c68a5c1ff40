module lane_input_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // carrier port
    input  logic        car_valid,
    input  logic        car_first,
    input  logic [47:0] car_data,
    input  logic [6:0]  car_group,
    input  logic [1:0]  car_slot,
    input  logic [7:0]  car_order,
    input  logic        car_train,
    input  logic [3:0]  car_known,
    input  logic [2:0]  car_mu_h,
    input  logic [2:0]  car_mu_n,
    output logic        car_credit,

    // carrier in the input register
    output logic        arrive_valid,
    output logic        arrive_first,
    output logic [8:0]  arrive_address,
    output logic [2:0]  arrive_mu_h,
    output logic [2:0]  arrive_mu_n,

    // occupancy, entries [free_ptr, write_ptr) are held
    output logic [3:0]  write_ptr,
    output logic [3:0]  free_ptr,
    output logic [7:0]  entry_first,
    output logic [7:0]  entry_detected,

    // group fields of a first entry
    input  logic [2:0]  group_index,
    output logic [8:0]  group_address,
    output logic [2:0]  group_mu_h,
    output logic [2:0]  group_mu_n,

    // detector read
    input  logic [2:0]  detect_index,
    output logic [47:0] detect_data,
    output logic [7:0]  detect_order,

    // tracker read
    input  logic [2:0]  track_index,
    output logic [47:0] track_data,
    output logic [7:0]  track_order,
    output logic        track_train,
    output logic [3:0]  track_known,
    output logic [31:0] track_decision,

    // decisions from the demapper
    input  logic        decision_write,
    input  logic [2:0]  decision_index,
    input  logic [31:0] decision_value,

    // entry release: the tracker takes the oldest entry, or the oldest belongs to a partial group and
    // its decision is written
    input  logic        track_free,
    input  logic [7:0]  skip_set
);

    // input register
    logic        in_valid;
    logic        in_first;
    logic [47:0] in_data;
    logic [6:0]  in_group;
    logic [1:0]  in_slot;
    logic [7:0]  in_order;
    logic        in_train;
    logic [3:0]  in_known;
    logic [2:0]  in_mu_h;
    logic [2:0]  in_mu_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_group <= '0;
            in_slot  <= '0;
            in_order <= '0;
            in_train <= 1'b0;
            in_known <= '0;
            in_mu_h  <= '0;
            in_mu_n  <= '0;
        end else begin
            in_valid <= car_valid;
            in_first <= car_first;
            in_group <= car_group;
            in_slot  <= car_slot;
            in_order <= car_order;
            in_train <= car_train;
            in_known <= car_known;
            in_mu_h  <= car_mu_h;
            in_mu_n  <= car_mu_n;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= car_data;
    end

    // map address, slot x 120 + local group
    logic [8:0] in_address;

    assign in_address = {in_slot, 7'd0} - {3'd0, in_slot, 3'd0} + {2'd0, in_group};

    assign arrive_valid   = in_valid;
    assign arrive_first   = in_first;
    assign arrive_address = in_address;
    assign arrive_mu_h    = in_mu_h;
    assign arrive_mu_n    = in_mu_n;

    // entries, each a clock-gated bank written once per carrier
    logic [47:0] data     [0:7];
    logic [7:0]  order    [0:7];
    logic        train    [0:7];
    logic [3:0]  known    [0:7];
    logic [8:0]  address  [0:7];
    logic [2:0]  mu_h     [0:7];
    logic [2:0]  mu_n     [0:7];
    logic [31:0] decision [0:7];
    logic [7:0]  first;
    logic [7:0]  detected;
    logic [7:0]  skip;

    logic [7:0] write_hit;
    logic [7:0] decision_hit;

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic        entry_clk;
        logic        decision_clk;
        logic [47:0] entry_data;
        logic [7:0]  entry_order;
        logic        entry_train;
        logic [3:0]  entry_known;
        logic [8:0]  entry_address;
        logic [2:0]  entry_mu_h;
        logic [2:0]  entry_mu_n;
        logic [31:0] entry_decision;

        assign write_hit[e]    = in_valid && write_ptr[2:0] == 3'(e);
        assign decision_hit[e] = decision_write && decision_index == 3'(e);

        eq_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (write_hit[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        eq_clock_gate u_decision_gate (
            .clk       (clk),
            .enable    (decision_hit[e]),
            .scan_en   (scan_en),
            .gated_clk (decision_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data    <= in_data;
            entry_order   <= in_order;
            entry_train   <= in_train;
            entry_known   <= in_known;
            entry_address <= in_address;
            entry_mu_h    <= in_mu_h;
            entry_mu_n    <= in_mu_n;
        end

        always_ff @(posedge decision_clk) begin
            entry_decision <= decision_value;
        end

        assign data[e]     = entry_data;
        assign order[e]    = entry_order;
        assign train[e]    = entry_train;
        assign known[e]    = entry_known;
        assign address[e]  = entry_address;
        assign mu_h[e]     = entry_mu_h;
        assign mu_n[e]     = entry_mu_n;
        assign decision[e] = entry_decision;
    end

    // pointers and entry flags
    logic oldest_free;
    logic [7:0] free_hit;

    assign oldest_free = track_free || (write_ptr != free_ptr && skip[free_ptr[2:0]] && detected[free_ptr[2:0]]);

    for (genvar e = 0; e < 8; e++) begin : g_flags
        assign free_hit[e] = oldest_free && (free_ptr[2:0] == 3'(e));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr  <= '0;
            free_ptr   <= '0;
            first      <= '0;
            detected   <= '0;
            skip       <= '0;
            car_credit <= 1'b0;
        end else begin
            if (in_valid) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (oldest_free) begin
                free_ptr <= free_ptr + 4'd1;
            end
            first      <= (first & ~write_hit) | (write_hit & {8{in_first}});
            detected   <= (detected & ~write_hit) | decision_hit;
            skip       <= (skip | skip_set) & ~free_hit;
            car_credit <= oldest_free;
        end
    end

    assign entry_first    = first;
    assign entry_detected = detected;

    // read ports
    assign group_address = address[group_index];
    assign group_mu_h    = mu_h[group_index];
    assign group_mu_n    = mu_n[group_index];

    assign detect_data  = data[detect_index];
    assign detect_order = order[detect_index];

    assign track_data     = data[track_index];
    assign track_order    = order[track_index];
    assign track_train    = train[track_index];
    assign track_known    = known[track_index];
    assign track_decision = decision[track_index];

    // checks start after the first edge, when the top's reset register has acted
    logic checks_armed = 1'b0;
    always @(posedge clk) checks_armed <= 1'b1;

    // the top never sends a carrier without a credit
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) in_valid |-> write_ptr - free_ptr < 4'd8 || oldest_free)
        else $error("lane input buffer overrun");

endmodule
