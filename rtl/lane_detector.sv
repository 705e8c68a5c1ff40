module lane_detector
    import lane_pkg::*;
#(
    parameter int NUM_MULT = 10
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,

    // input buffer
    input  logic                                arrive_valid,
    input  logic                                arrive_first,
    input  logic [8:0]                          arrive_address,
    input  logic [2:0]                          arrive_mu_h,
    input  logic [2:0]                          arrive_mu_n,
    input  logic [3:0]                          write_ptr,
    input  logic [7:0]                          entry_first,
    output logic [2:0]                          group_index,
    input  logic [8:0]                          group_address,
    input  logic [2:0]                          group_mu_h,
    input  logic [2:0]                          group_mu_n,
    output logic [2:0]                          detect_index,
    input  logic [47:0]                         detect_data,
    input  logic [7:0]                          detect_order,
    output logic [7:0]                          skip_set,

    // admission
    output logic [8:0]                          candidate_address,
    input  logic                                hazard,
    input  logic                                init_busy,

    // map read
    output logic                                read_request,
    output logic [8:0]                          read_address,
    input  logic [127:0]                        read_channel,
    input  logic [63:0]                         read_inverse,
    input  logic [63:0]                         read_noise,

    // head multipliers
    output logic [NUM_MULT-TAIL_MULT-1:0][15:0] operand_a,
    output logic [NUM_MULT-TAIL_MULT-1:0][15:0] operand_b,
    input  logic [NUM_MULT-TAIL_MULT-1:0][31:0] product,

    // demapper
    output logic                                demap_load,
    output logic [31:0]                         demap_weight,
    output logic                                demap_valid,
    output logic [3:0][31:0]                    demap_product,
    output logic [2:0]                          demap_index,
    output logic [7:0]                          demap_order,
    input  logic [1:0][10:0]                    demap_mantissa,
    input  logic                                llr_write,
    input  logic [3:0]                          output_count,

    // group contexts for the tracker
    output logic [1:0][1:0]                     context_state,
    output logic [1:0][127:0]                   context_channel,
    output logic [1:0][31:0]                    context_noise,
    output logic [1:0][8:0]                     context_address,
    output logic [1:0][2:0]                     context_mu_h,
    output logic [1:0][2:0]                     context_mu_n,
    output logic [1:0][2:0]                     context_base,
    input  logic [1:0]                          context_release,
    output logic                                track_context,
    output logic                                busy
);

    localparam int HEAD = NUM_MULT - TAIL_MULT;
    localparam int SLOT_LENGTH = slot_length(HEAD);
    localparam int U_DELAY = u_delay(HEAD);
    localparam int SLOT_START = slot_start(HEAD);
    localparam int DRAIN = u_last(HEAD);
    localparam int OUT_DEPTH = (slot_lifetime(HEAD) + SLOT_LENGTH - 1) / SLOT_LENGTH + 1;
    localparam int RING = (U_DELAY > 1) ? $clog2(U_DELAY) : 1;
    localparam logic [8*PREP_ITEMS-1:0] PREP_CYCLE = prep_table(HEAD, 0);
    localparam logic [8*PREP_ITEMS-1:0] PREP_MULT = prep_table(HEAD, 1);
    localparam logic [8*PREP_ITEMS-1:0] PREP_LAST = prep_table(HEAD, 2);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] OPEN = 2'd1;
    localparam logic [1:0] COMPLETE = 2'd2;
    localparam logic [1:0] DROPPED = 2'd3;

    function automatic int item_cycle(input int batch, input int item);
        return int'(PREP_CYCLE[8 * (5 * batch + item) +: 8]);
    endfunction

    function automatic int item_mult(input int batch, input int item);
        return int'(PREP_MULT[8 * (5 * batch + item) +: 8]);
    endfunction

    function automatic int batch_last(input int batch);
        return int'(PREP_LAST[8 * batch +: 8]);
    endfunction

    // products of a batch: the last cycle's from the multiplier, the cycle before's from its history
    function automatic logic signed [31:0] batch_product(
        input logic [HEAD-1:0][31:0] now,
        input logic [HEAD-1:0][31:0] earlier,
        input int batch,
        input int item
    );
        if (item_cycle(batch, item) == batch_last(batch)) begin
            return now[item_mult(batch, item)];
        end
        return earlier[item_mult(batch, item)];
    endfunction

    function automatic logic signed [31:0] cell_product(
        input logic [HEAD-1:0][31:0] now,
        input logic [HEAD-1:0][31:0] earlier,
        input int position,
        input int last_position
    );
        if (cell_cycle(HEAD, position) == cell_cycle(HEAD, last_position)) begin
            return now[cell_mult(HEAD, position)];
        end
        return earlier[cell_mult(HEAD, position)];
    endfunction

    function automatic logic signed [15:0] field(input logic [127:0] word, input int index);
        return word[16 * index +: 16];
    endfunction


    // products of the cycle before, for batches that take two cycles
    logic [HEAD-1:0][31:0] product_prev;

    always_ff @(posedge clk) begin
        product_prev <= product;
    end

    // group control
    // head_count is c in the cycle c after the admission cycle of the group
    logic [5:0] head_count;
    logic       prep_run;
    logic       slot_phase;
    logic [3:0] base;
    logic [3:0] next_carrier;
    logic       context_ptr;
    logic       track_ptr;
    logic [4:0] drain;
    logic [3:0] inflight;

    logic [3:0] assigned;
    logic       carrier_there;
    logic       closed_by_first;
    logic       group_done;
    logic       carrier_ready;
    logic       from_buffer;
    logic       admit;
    logic       head_free;

    assign assigned        = next_carrier - base;
    assign carrier_there   = next_carrier != write_ptr;
    assign closed_by_first = assigned != 4'd0 && (carrier_there ? entry_first[next_carrier[2:0]]
                                                                 : arrive_valid && arrive_first);
    assign group_done      = slot_phase && (assigned == 4'd4 || closed_by_first);
    assign carrier_ready   = carrier_there && assigned < 4'd4 && (assigned == 4'd0 || !entry_first[next_carrier[2:0]]);

    // the next group starts at the first unassigned entry, or is still in the input register
    assign from_buffer       = carrier_there;
    assign group_index       = next_carrier[2:0];
    assign candidate_address = from_buffer ? group_address : arrive_address;

    // the next group's first P product may issue in the cycle after the last U product
    assign head_free = !prep_run && (!slot_phase || group_done) && drain <= 5'(PREP_READY);
    assign admit     = head_free && !init_busy && !hazard && context_state[context_ptr] == FREE
                       && (from_buffer || (arrive_valid && arrive_first));

    assign read_request = admit;
    assign read_address = candidate_address;

    // An open group whose carriers are all detected does not count: only the next group's first carrier
    // can close it, and a restart holds that carrier back until the lanes are idle.
    assign busy = prep_run || drain != 5'd0 || inflight != 4'd0 || carrier_there;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_count <= '0;
            prep_run   <= 1'b0;
            slot_phase <= 1'b0;
            base       <= '0;
        end else begin
            if (admit) begin
                head_count <= 6'd1;
                prep_run   <= 1'b1;
                slot_phase <= 1'b0;
                base       <= next_carrier;
            end else if (prep_run) begin
                head_count <= head_count + 6'd1;
                if (head_count == 6'(SLOT_START - 1)) begin
                    prep_run   <= 1'b0;
                    slot_phase <= 1'b1;
                end
            end else begin
                // the count runs on into the slot phase, where the last Wm can still land
                if (slot_phase && head_count != 6'h3f) begin
                    head_count <= head_count + 6'd1;
                end
                if (group_done) begin
                    slot_phase <= 1'b0;
                end
            end
        end
    end

    // slot engine
    // A slot starts every SLOT_LENGTH cycles through the slot phase, and keeps running until the
    // U products of the last carrier are issued. slot_begin is the cycle before a slot starts.
    logic       slot_run;
    logic       slot_begin;
    logic       first_slot;
    logic       slot_assign;
    logic [3:0] slot_cycle;
    logic [RING-1:0] ring_count;

    assign slot_run    = slot_phase || drain != 5'd0;
    assign slot_begin  = first_slot || (slot_run && slot_cycle == 4'(SLOT_LENGTH - 1));
    assign first_slot  = prep_run && head_count == 6'(SLOT_START - 1);
    assign slot_assign = slot_begin && (slot_phase || first_slot) && !group_done && carrier_ready
                         && 5'(inflight) + 5'(output_count) < 5'(OUT_DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle   <= '0;
            ring_count   <= '0;
            next_carrier <= '0;
            drain        <= '0;
            inflight     <= '0;
        end else begin
            if (slot_begin) begin
                slot_cycle <= '0;
                ring_count <= (ring_count == RING'(U_DELAY - 1)) ? '0 : ring_count + 1'b1;
            end else if (slot_run) begin
                slot_cycle <= slot_cycle + 4'd1;
            end
            if (slot_assign) begin
                next_carrier <= next_carrier + 4'd1;
                drain        <= 5'(DRAIN + 1);
            end else if (drain != 5'd0) begin
                drain <= drain - 5'd1;
            end
            inflight <= inflight + {3'd0, slot_assign} - {3'd0, llr_write};
        end
    end

    // slot records, stage 0 is the slot in progress, stage U_DELAY the one whose U products issue now
    logic [U_DELAY:0] slot_active;
    logic [2:0] slot_index  [0:U_DELAY];
    logic [7:0] slot_order  [0:U_DELAY];
    logic [RING-1:0] slot_ring [0:U_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= '0;
            for (int i = 0; i <= U_DELAY; i++) begin
                slot_index[i]  <= '0;
                slot_order[i]  <= '0;
                slot_ring[i]   <= '0;
            end
        end else if (slot_begin) begin
            slot_active[0] <= slot_assign;
            slot_index[0]  <= next_carrier[2:0];
            slot_order[0]  <= detect_order;
            slot_ring[0]   <= ring_count;
            for (int i = 1; i <= U_DELAY; i++) begin
                slot_active[i] <= slot_active[i - 1];
                slot_index[i]  <= slot_index[i - 1];
                slot_order[i]  <= slot_order[i - 1];
                slot_ring[i]   <= slot_ring[i - 1];
            end
        end
    end

    // an event at offset o from the start of an active slot
    function automatic logic slot_event(
        input logic       running,
        input logic [3:0] cycle,
        input logic [U_DELAY:0] active,
        input int         offset
    );
        return running && cycle == 4'(offset % SLOT_LENGTH) && active[offset / SLOT_LENGTH];
    endfunction

    // entries of a partial group are released in order without tracking
    logic [7:0] group_mask;

    for (genvar e = 0; e < 8; e++) begin : g_mask
        assign group_mask[e] = {1'b0, 3'(3'(e) - base[2:0])} < assigned;
    end

    assign skip_set = (group_done && assigned != 4'd4) ? group_mask : 8'd0;

    // contexts, allocated in turn, taken by the tracker in turn
    logic [1:0] state [0:1];
    logic       current;

    assign current       = ~context_ptr;
    assign track_context = track_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state[0]    <= FREE;
            state[1]    <= FREE;
            context_ptr <= 1'b0;
            track_ptr   <= 1'b0;
        end else begin
            if (group_done) begin
                state[current] <= (assigned == 4'd4) ? COMPLETE : DROPPED;
            end
            if (state[track_ptr] == DROPPED || context_release[track_ptr]) begin
                state[track_ptr] <= FREE;
                track_ptr        <= ~track_ptr;
            end
            if (admit) begin
                state[context_ptr] <= OPEN;
                context_ptr        <= ~context_ptr;
            end
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_context
        logic         words_clk;
        logic         fields_clk;
        logic [127:0] held_channel;
        logic [31:0]  held_noise;
        logic [8:0]   held_address;
        logic [2:0]   held_mu_h;
        logic [2:0]   held_mu_n;
        logic [2:0]   held_base;

        eq_clock_gate u_words_gate (
            .clk       (clk),
            .enable    (prep_run && head_count == 6'(PREP_READY) && current == 1'(c)),
            .scan_en   (scan_en),
            .gated_clk (words_clk)
        );

        eq_clock_gate u_fields_gate (
            .clk       (clk),
            .enable    (admit && context_ptr == 1'(c)),
            .scan_en   (scan_en),
            .gated_clk (fields_clk)
        );

        always_ff @(posedge words_clk) begin
            held_channel <= read_channel;
            held_noise   <= read_noise[31:0];
        end

        always_ff @(posedge fields_clk) begin
            held_address <= candidate_address;
            held_mu_h    <= from_buffer ? group_mu_h : arrive_mu_h;
            held_mu_n    <= from_buffer ? group_mu_n : arrive_mu_n;
            held_base    <= next_carrier[2:0];
        end

        assign context_state[c]   = state[c];
        assign context_channel[c] = held_channel;
        assign context_noise[c]   = held_noise;
        assign context_address[c] = held_address;
        assign context_mu_h[c]    = held_mu_h;
        assign context_mu_n[c]    = held_mu_n;
        assign context_base[c]    = held_base;
    end

    // exponents of the open group, registered from the words read
    // The weight word is needed only until the demapper loads it, so one copy serves both contexts.
    logic [31:0] open_weight;
    logic [4:0]  noise_exp  [0:1];
    logic [15:0] noise_mant [0:1];
    logic        shift_first [0:1];
    logic [4:0]  shift_amount [0:1];
    logic [4:0]  f_exp [0:1];
    logic        constants_clk;

    eq_clock_gate u_constants_gate (
        .clk       (clk),
        .enable    (prep_run && head_count == 6'(PREP_READY)),
        .scan_en   (scan_en),
        .gated_clk (constants_clk)
    );

    always_ff @(posedge constants_clk) begin
        logic [4:0] first_exp;
        logic [4:0] second_exp;
        logic [4:0] mean_exp;
        first_exp  = read_noise[32 + 11 +: 5];
        second_exp = read_noise[48 + 11 +: 5];
        mean_exp   = 5'((6'(first_exp) + 6'(second_exp)) >> 1);
        open_weight <= read_noise[63:32];

        for (int s = 0; s < 2; s++) begin
            noise_exp[s]    <= read_noise[16 * s + 11 +: 5];
            noise_mant[s]   <= {5'd0, 1'b1, read_noise[16 * s +: 10]};
            // one of the two V terms is shifted, by E_s - e_01 or by e_01 - E_s
            shift_first[s]  <= ((s == 0) ? first_exp : second_exp) > mean_exp;
            shift_amount[s] <= (((s == 0) ? first_exp : second_exp) > mean_exp)
                               ? ((s == 0) ? first_exp : second_exp) - mean_exp
                               : mean_exp - ((s == 0) ? first_exp : second_exp);
            f_exp[s]        <= (((s == 0) ? first_exp : second_exp) < mean_exp)
                               ? ((s == 0) ? first_exp : second_exp) : mean_exp;
        end
    end

    assign demap_load   = prep_run && head_count == 6'(SLOT_START - 1);
    assign demap_weight = open_weight;

    // P operands, straight from the words read
    // Items 2, 3 and 4 of a batch need a sum of two fields. In any cycle at most one batch issues each
    // of these items, so three adders serve all four batches.
    for (genvar i = 2; i < 5; i++) begin : g_item_order
        for (genvar b = 0; b < 4; b++) begin : g_first
            for (genvar o = b + 1; o < 4; o++) begin : g_second
                if (item_cycle(b, i) == item_cycle(o, i)) begin : g_clash
                    $fatal(1, "P item %0d of two batches in one cycle", i);
                end
            end
        end
    end

    function automatic logic [1:0] batch_now(input logic [5:0] count, input int item);
        logic [1:0] batch;
        batch = '0;
        for (int b = 1; b < 4; b++) begin
            if (count == 6'(item_cycle(b, item))) begin
                batch = 2'(b);
            end
        end
        return batch;
    endfunction

    logic signed [15:0] prep_a [0:PREP_ITEMS-1];
    logic signed [15:0] prep_b [0:PREP_ITEMS-1];
    logic signed [15:0] off_re;
    logic signed [15:0] off_im;
    logic signed [15:0] off_negated;
    logic signed [15:0] off_sum;
    logic signed [15:0] other_sum;
    logic signed [15:0] other_difference;
    logic [1:0]         sum_batch;
    logic [1:0]         difference_batch;

    assign off_re      = read_inverse[32 +: 16];
    assign off_im      = read_inverse[48 +: 16];
    assign off_negated = -off_im;
    assign off_sum     = off_re + (batch_now(head_count, 2) >= 2'd2 ? off_negated : off_im);

    assign sum_batch        = batch_now(head_count, 3);
    assign difference_batch = batch_now(head_count, 4);
    assign other_sum        = field(read_channel, 4 * (1 - sum_batch[1]) + 2 * sum_batch[0])
                              + field(read_channel, 4 * (1 - sum_batch[1]) + 2 * sum_batch[0] + 1);
    assign other_difference = field(read_channel, 4 * (1 - difference_batch[1]) + 2 * difference_batch[0])
                              - field(read_channel, 4 * (1 - difference_batch[1]) + 2 * difference_batch[0] + 1);

    for (genvar s = 0; s < 2; s++) begin : g_p_stream
        for (genvar r = 0; r < 2; r++) begin : g_p_chain
            localparam int ITEM = 5 * (2 * s + r);

            // a_ss conj(H[r][s]) in two multiplies, A_st conj(H[r][t]) in three; item 3 takes
            // Re H + Im H, which fits 16 bits where d - c of conj(H) does not, and P2 subtracts it
            assign prep_a[ITEM]     = read_inverse[16 * s +: 16];
            assign prep_b[ITEM]     = field(read_channel, 4 * s + 2 * r);
            assign prep_a[ITEM + 1] = read_inverse[16 * s +: 16];
            assign prep_b[ITEM + 1] = field(read_channel, 4 * s + 2 * r + 1);
            assign prep_a[ITEM + 2] = field(read_channel, 4 * (1 - s) + 2 * r);
            assign prep_b[ITEM + 2] = off_sum;
            assign prep_a[ITEM + 3] = off_re;
            assign prep_b[ITEM + 3] = other_sum;
            assign prep_a[ITEM + 4] = (s == 0) ? off_im : off_negated;
            assign prep_b[ITEM + 4] = other_difference;
        end
    end

    // V and its block shift
    // The four chains' parts come out in four consecutive cycles, P(0,0) first, so they share the part
    // adders and the V adders, and each new V pushes the older ones down a three-place line.
    localparam int PART_AT = batch_last(0) + MULT_LATENCY;
    localparam int Q0_AT = item_cycle(4, 0);
    localparam int Q1_AT = item_cycle(5, 0);

    if (batch_last(1) != batch_last(0) + 1 || batch_last(2) != batch_last(0) + 2
        || batch_last(3) != batch_last(0) + 3 || Q0_AT != PART_AT + 4 || Q1_AT != PART_AT + 6) begin : g_v_order
        $fatal(1, "the shared V path needs the P batches in consecutive cycles");
    end

    logic signed [31:0] v_line [0:2][0:1];
    logic [4:0]         v_shift [0:1];
    logic signed [15:0] vm      [0:1][0:1];
    logic               q_stream;
    logic               vm_time;

    // the two streams' Q products issue in different cycles and share the rounders
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_stream <= 1'b0;
        end else begin
            q_stream <= prep_run && head_count == 6'(Q1_AT - 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vm_time <= 1'b0;
        end else begin
            vm_time <= prep_run && (head_count == 6'(Q0_AT - 1) || head_count == 6'(Q1_AT - 1));
        end
    end

    // V = rnd(p, k) + p', taken as floor((floor(2 p / 2^k) + 2 p' + 1) / 2) in one adder
    function automatic logic signed [31:0] round_add(
        input logic signed [31:0] value,
        input logic [4:0]         shift,
        input logic signed [31:0] addend
    );
        logic signed [33:0] shifted;
        shifted = (34'(value) <<< 1) >>> shift;
        return 32'((shifted + (34'(addend) <<< 1) + 34'sd1) >>> 1);
    endfunction

    logic [1:0]         part_chain;
    logic               part_due;
    logic signed [31:0] item_product [0:4];

    assign part_due   = prep_run && head_count >= 6'(PART_AT) && head_count < 6'(PART_AT + 4);
    assign part_chain = 2'(head_count - 6'(PART_AT));

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            item_product[i] = batch_product(product, product_prev, 0, i);
            for (int b = 1; b < 4; b++) begin
                if (part_chain == 2'(b)) begin
                    item_product[i] = batch_product(product, product_prev, b, i);
                end
            end
        end
    end

    logic signed [31:0] p1 [0:1];
    logic signed [31:0] p2 [0:1];
    logic signed [31:0] shifted_part [0:1];
    logic signed [31:0] added_part   [0:1];
    logic               part_stream;
    logic               part_clk;
    logic               v_clk;

    assign p1[0] = item_product[0];
    assign p1[1] = -item_product[1];
    assign p2[0] = item_product[2] - item_product[4];
    assign p2[1] = item_product[2] - item_product[3];

    eq_clock_gate u_part_gate (
        .clk       (clk),
        .enable    (part_due),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
    );

    eq_clock_gate u_v_gate (
        .clk       (clk),
        .enable    (prep_run && head_count >= 6'(PART_AT + 1) && head_count < 6'(PART_AT + 5)),
        .scan_en   (scan_en),
        .gated_clk (v_clk)
    );

    // the part that is shifted, and the part that is added
    always_ff @(posedge part_clk) begin
        for (int c = 0; c < 2; c++) begin
            shifted_part[c] <= shift_first[part_chain[1]] ? p1[c] : p2[c];
            added_part[c]   <= shift_first[part_chain[1]] ? p2[c] : p1[c];
        end
        part_stream <= part_chain[1];
    end

    always_ff @(posedge v_clk) begin
        for (int c = 0; c < 2; c++) begin
            v_line[0][c] <= round_add(shifted_part[c], shift_amount[part_stream], added_part[c]);
            v_line[1][c] <= v_line[0][c];
            v_line[2][c] <= v_line[1][c];
        end
    end

    // block shift of a stream, the larger lead of its chain 0 held a cycle for its chain 1
    logic [5:0] v_lead;
    logic [5:0] v_top;
    logic [5:0] chain_lead;
    logic [4:0] shift_next;
    logic [4:0] stream_shift [0:1];

    assign v_lead     = larger(lead_magnitude(36'(v_line[0][0])), lead_magnitude(36'(v_line[0][1])));
    assign v_top      = larger(chain_lead, v_lead);
    assign shift_next = (v_top > 6'd14) ? 5'(v_top - 6'd14) : 5'd0;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (prep_run && head_count == 6'(PART_AT + 2 + 2 * s)) begin
                chain_lead <= v_lead;
            end
            if (prep_run && head_count == 6'(PART_AT + 3 + 2 * s)) begin
                stream_shift[s] <= shift_next;
            end
        end
    end

    assign v_shift[0] = stream_shift[0];
    assign v_shift[1] = stream_shift[1];

    // Q operands, Vm times the inverse noise mantissa of the chain
    for (genvar s = 0; s < 2; s++) begin : g_q_stream
        for (genvar r = 0; r < 2; r++) begin : g_q_chain
            for (genvar c = 0; c < 2; c++) begin : g_q_part
                assign prep_a[5 * (4 + s) + 2 * r + c] = vm[r][c];
                assign prep_b[5 * (4 + s) + 2 * r + c] = noise_mant[r];
            end
        end

        assign prep_a[5 * (4 + s) + 4] = '0;
        assign prep_b[5 * (4 + s) + 4] = '0;
    end

    // Wm, each row scaled by the exponent of its largest part
    // The Q products of a stream are rounded in two cycles, row 0 in the first and row 1 in the second.
    // Stream 1's row 1 is first read a cycle after its row 0.
    localparam int Q_VALID0 = batch_last(4) + MULT_LATENCY;
    localparam int Q_VALID1 = batch_last(5) + MULT_LATENCY;

    if (Q_VALID1 < Q_VALID0 + 2 || Q_VALID0 + 3 > SLOT_START + cell_cycle(HEAD, S0_CELL + 3)
        || Q_VALID1 + 2 > SLOT_START + cell_cycle(HEAD, S1_CELL)
        || Q_VALID1 + 3 > SLOT_START + cell_cycle(HEAD, S1_CELL + 3)
        || item_cycle(4, 3) != item_cycle(4, 0) || item_cycle(5, 3) != item_cycle(5, 0)) begin : g_w_order
        $fatal(1, "the shared Wm rounders need Q(1) two cycles after Q(0) and a cycle of slack for each row");
    end

    logic signed [14:0] wm      [0:1][0:1][0:1];
    logic signed [6:0]  x_shift [0:1];
    logic signed [14:0] wm_next [0:1];
    logic               q_due;
    logic               q_second;
    logic               w_first;
    logic               w_second;
    logic               w_stream;

    assign q_due    = (prep_run || slot_phase) && (head_count == 6'(Q_VALID0) || head_count == 6'(Q_VALID1));
    assign q_second = head_count == 6'(Q_VALID1);

    // the row select of the rounders comes from a register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_first  <= 1'b0;
            w_second <= 1'b0;
            w_stream <= 1'b0;
        end else begin
            w_first  <= q_due;
            w_second <= w_first;
            if (q_due) begin
                w_stream <= q_second;
            end
        end
    end

    logic signed [27:0] q_value    [0:1];
    logic [5:0]         q_lead     [0:1];
    logic               chain_live [0:1];
    logic signed [6:0]  noise_spread;
    logic               q_first;
    logic [5:0]         top;
    logic               zero;
    logic [5:0]         top_next;
    logic signed [6:0]  amount [0:1];
    logic signed [27:0] q_product [0:1][0:1];
    logic               q_clk;

    // a Q product is Vm times a mantissa below 2^11, so it fits in 27 bits and its lead is found on 28
    for (genvar r = 0; r < 2; r++) begin : g_top
        for (genvar c = 0; c < 2; c++) begin : g_part
            assign q_product[r][c] = q_second ? 28'(batch_product(product, product_prev, 5, 2 * r + c))
                                     : 28'(batch_product(product, product_prev, 4, 2 * r + c));
        end

        assign chain_live[r] = q_product[r][0] != 28'sd0 || q_product[r][1] != 28'sd0;
        assign q_lead[r]     = larger(lead_magnitude(36'(q_product[r][0])), lead_magnitude(36'(q_product[r][1])));
    end

    // top = max over live chains of lead + noise exponent, compared as lead 0 against lead 1 plus the
    // exponent spread, so that the exponents are added in parallel with the search and not after it
    assign noise_spread = 7'(noise_exp[1]) - 7'(noise_exp[0]);
    assign q_first      = !chain_live[1] || (chain_live[0]
                          && 8'(signed'({1'b0, q_lead[0]})) > 8'(signed'({1'b0, q_lead[1]})) + 8'(noise_spread));
    assign top_next     = q_first ? q_lead[0] + 6'(noise_exp[0]) : q_lead[1] + 6'(noise_exp[1]);

    eq_clock_gate u_q_gate (
        .clk       (clk),
        .enable    (q_due),
        .scan_en   (scan_en),
        .gated_clk (q_clk)
    );

    always_ff @(posedge q_clk) begin
        q_value[0] <= q_product[1][0];
        q_value[1] <= q_product[1][1];
        zero       <= !chain_live[0] && !chain_live[1];
        top        <= top_next;
        amount[0]  <= q_first ? 7'(q_lead[0]) - 7'sd13 : 7'(q_lead[1]) + noise_spread - 7'sd13;
        amount[1]  <= q_first ? 7'(q_lead[0]) - noise_spread - 7'sd13 : 7'(q_lead[1]) - 7'sd13;
    end

    for (genvar s = 0; s < 2; s++) begin : g_w_stream
        logic signed [8:0] row_shift;
        logic signed [6:0] held_shift;

        assign row_shift = 9'sd52 + 9'(f_exp[s]) - 9'(top) - 9'(v_shift[s]);

        for (genvar r = 0; r < 2; r++) begin : g_w_row
            logic               w_clk;
            logic signed [14:0] held_wm [0:1];

            eq_clock_gate u_w_gate (
                .clk       (clk),
                .enable    ((r == 0 ? w_first : w_second) && w_stream == 1'(s)),
                .scan_en   (scan_en),
                .gated_clk (w_clk)
            );

            always_ff @(posedge w_clk) begin
                held_wm[0] <= zero ? 15'sd0 : wm_next[0];
                held_wm[1] <= zero ? 15'sd0 : wm_next[1];
            end

            assign wm[s][r][0] = held_wm[0];
            assign wm[s][r][1] = held_wm[1];
        end

        always_ff @(posedge clk) begin
            if (w_first && w_stream == 1'(s)) begin
                if (zero) begin
                    held_shift <= '0;
                end else if (row_shift > 9'sd32) begin
                    held_shift <= 7'sd32;
                end else if (row_shift < -9'sd16) begin
                    held_shift <= -7'sd16;
                end else begin
                    held_shift <= 7'(row_shift);
                end
            end
        end

        assign x_shift[s] = held_shift;
    end

    // carrier of the slot, with the sum and difference of its samples formed on the way in
    logic signed [11:0] y_re         [0:1];
    logic signed [12:0] y_sum        [0:1];
    logic signed [12:0] y_difference [0:1];
    logic               carrier_clk;

    assign detect_index = next_carrier[2:0];

    eq_clock_gate u_carrier_gate (
        .clk       (clk),
        .enable    (slot_assign),
        .scan_en   (scan_en),
        .gated_clk (carrier_clk)
    );

    always_ff @(posedge carrier_clk) begin
        for (int r = 0; r < 2; r++) begin
            logic signed [12:0] sample_re;
            logic signed [12:0] sample_im;
            sample_re = 13'(signed'(detect_data[24 * r +: 12]));
            sample_im = 13'(signed'(detect_data[24 * r + 12 +: 12]));
            y_re[r]         <= detect_data[24 * r +: 12];
            y_sum[r]        <= sample_re + sample_im;
            y_difference[r] <= sample_im - sample_re;
        end
    end

    // S operands, Wm times the two samples
    // The sums of a Wm row are formed on the way to the multiplier. Row 1 of stream 0 has its own adder
    // and the other three rows share one, because their first products fall in different slot cycles.
    localparam int SUM_CYCLE0 = cell_cycle(HEAD, S0_CELL);
    localparam int SUM_CYCLE1 = cell_cycle(HEAD, S1_CELL);
    localparam int SUM_CYCLE2 = cell_cycle(HEAD, S1_CELL + 3);

    if (SUM_CYCLE0 == SUM_CYCLE1 || SUM_CYCLE0 == SUM_CYCLE2 || SUM_CYCLE1 == SUM_CYCLE2) begin : g_row_sum_order
        $fatal(1, "the shared Wm row sum needs three different slot cycles");
    end

    logic signed [15:0] s_a [0:1][0:5];
    logic signed [15:0] s_b [0:1][0:5];
    logic signed [15:0] shared_row_sum;
    logic signed [15:0] own_row_sum;

    always_comb begin
        shared_row_sum = 16'(wm[0][0][0]) + 16'(wm[0][0][1]);
        if (slot_cycle == 4'(SUM_CYCLE1)) begin
            shared_row_sum = 16'(wm[1][0][0]) + 16'(wm[1][0][1]);
        end else if (slot_cycle == 4'(SUM_CYCLE2)) begin
            shared_row_sum = 16'(wm[1][1][0]) + 16'(wm[1][1][1]);
        end
    end

    assign own_row_sum = 16'(wm[0][1][0]) + 16'(wm[0][1][1]);

    for (genvar s = 0; s < 2; s++) begin : g_s_stream
        for (genvar r = 0; r < 2; r++) begin : g_s_chain
            assign s_a[s][3 * r]     = 16'(y_re[r]);
            assign s_b[s][3 * r]     = (s == 0 && r == 1) ? own_row_sum : shared_row_sum;
            assign s_a[s][3 * r + 1] = 16'(wm[s][r][0]);
            assign s_b[s][3 * r + 1] = 16'(y_difference[r]);
            assign s_a[s][3 * r + 2] = 16'(wm[s][r][1]);
            assign s_b[s][3 * r + 2] = 16'(y_sum[r]);
        end
    end

    // S sums and x, kept in a ring until the U products of the slot issue
    // The two streams' sums are formed in consecutive cycles by one set of adders into one register,
    // each read by the x rounders in the cycle after. Only the 30 bits that the rounders take are kept.
    localparam int SUM_AT0 = cell_cycle(HEAD, S0_CELL + 5) + MULT_LATENCY;
    localparam int SUM_AT1 = cell_cycle(HEAD, S1_CELL + 5) + MULT_LATENCY;

    if (SUM_AT1 != SUM_AT0 + 1) begin : g_sum_order
        $fatal(1, "the shared S sums need stream 1 the cycle after stream 0");
    end

    logic signed [15:0] x_ring   [0:U_DELAY-1][0:1][0:1];
    logic               x_due    [0:1];
    logic               x_stream;
    logic signed [15:0] x_next   [0:1];
    logic               sum_second;
    logic signed [29:0] k_value  [0:5];
    logic signed [29:0] s_sum    [0:1];
    logic [RING-1:0]    s_ring;
    logic               sum_clk;

    // the stream select of the sum adders comes from a register, as stream 1 follows stream 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_second <= 1'b0;
        end else begin
            sum_second <= slot_event(slot_run, slot_cycle, slot_active, SUM_AT0);
        end
    end

    for (genvar i = 0; i < 6; i++) begin : g_k
        assign k_value[i] = sum_second ? 30'(cell_product(product, product_prev, S1_CELL + i, S1_CELL + 5))
                            : 30'(cell_product(product, product_prev, S0_CELL + i, S0_CELL + 5));
    end

    eq_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (slot_event(slot_run, slot_cycle, slot_active, SUM_AT0) || sum_second),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        s_sum[0] <= k_value[0] - k_value[2] + k_value[3] - k_value[5];
        s_sum[1] <= k_value[0] + k_value[1] + k_value[3] + k_value[4];
        s_ring   <= sum_second ? slot_ring[SUM_AT1 / SLOT_LENGTH] : slot_ring[SUM_AT0 / SLOT_LENGTH];
    end

    assign x_due[0] = slot_event(slot_run, slot_cycle, slot_active, SUM_AT0 + 1);
    assign x_due[1] = slot_event(slot_run, slot_cycle, slot_active, SUM_AT1 + 1);

    // the streams' x fall in different cycles of a slot and share the rounders
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_stream <= 1'b0;
        end else begin
            x_stream <= sum_second;
        end
    end

    // shared rounders
    // Vm is rounded on the way to the multiplier as Q issues. Stream 0's V is two and three places down
    // the line then, stream 1's one and two. Row 0 of Vm, the Wm rows just after the Q cycles and the
    // x of every slot never meet, so they share two rounders. Row 0 of Wm is rounded from the products
    // of the cycle before.
    // A live Wm row's amount is at least -13, because top is at least the lead of each of its parts,
    // and the parts of a row that is not live are zero, so every shift is in the rounders' range.
    logic signed [15:0] round_out [0:1];
    logic               w_active;

    assign w_active = w_first || w_second;

    for (genvar c = 0; c < 2; c++) begin : g_round
        logic signed [31:0] w_value;
        logic signed [6:0]  w_amount;

        assign w_value  = w_second ? 32'(q_value[c]) : signed'(product_prev[c]);
        assign w_amount = w_second ? amount[1] : amount[0];

        lane_detector_round u_shared (
            .value  (vm_time ? (q_stream ? v_line[1][c] : v_line[2][c]) : w_active ? w_value : 32'(s_sum[c])),
            .shift  (vm_time ? 7'(q_stream ? v_shift[1] : v_shift[0]) : w_active ? w_amount
                     : (x_stream ? x_shift[1] : x_shift[0])),
            .result (round_out[c])
        );

        lane_round #(
            .IN    (32),
            .SHIFT (5),
            .OUT   (16)
        ) u_row (
            .value  (q_stream ? v_line[0][c] : v_line[1][c]),
            .shift  (q_stream ? v_shift[1] : v_shift[0]),
            .result (vm[1][c])
        );

        assign vm[0][c]   = round_out[c];
        assign x_next[c]  = round_out[c];
        assign wm_next[c] = (round_out[c] > 16'sd16383) ? 15'sd16383
                            : (round_out[c] < -16'sd16384) ? 15'sh4000 : 15'(round_out[c]);
    end

    for (genvar e = 0; e < U_DELAY; e++) begin : g_ring
        for (genvar s = 0; s < 2; s++) begin : g_stream
            logic x_clk;
            logic signed [15:0] held_x [0:1];

            eq_clock_gate u_x_gate (
                .clk       (clk),
                .enable    (x_due[s] && s_ring == RING'(e)),
                .scan_en   (scan_en),
                .gated_clk (x_clk)
            );

            always_ff @(posedge x_clk) begin
                held_x[0] <= x_next[0];
                held_x[1] <= x_next[1];
            end

            assign x_ring[e][s][0] = held_x[0];
            assign x_ring[e][s][1] = held_x[1];
        end
    end

    // U operands, weight mantissa times x
    logic signed [15:0] u_a [0:3];
    logic signed [15:0] u_b [0:3];

    for (genvar s = 0; s < 2; s++) begin : g_u_stream
        for (genvar c = 0; c < 2; c++) begin : g_u_part
            assign u_a[2 * s + c] = {5'd0, demap_mantissa[s]};
            assign u_b[2 * s + c] = x_ring[slot_ring[U_DELAY]][s][c];
        end
    end

    // the U products reach the demapper two cycles after the last of them issues
    localparam int U_LAST = U_DELAY * SLOT_LENGTH + cell_cycle(HEAD, U_CELL + 3);
    logic       u_done [0:MULT_LATENCY-1];
    logic [2:0] u_index [0:MULT_LATENCY-1];
    logic [7:0] u_order [0:MULT_LATENCY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < MULT_LATENCY; i++) begin
                u_done[i]  <= 1'b0;
                u_index[i] <= '0;
                u_order[i] <= '0;
            end
        end else begin
            u_done[0]  <= slot_event(slot_run, slot_cycle, slot_active, U_LAST);
            u_index[0] <= slot_index[U_DELAY];
            u_order[0] <= slot_order[U_DELAY];
            for (int i = 1; i < MULT_LATENCY; i++) begin
                u_done[i]  <= u_done[i - 1];
                u_index[i] <= u_index[i - 1];
                u_order[i] <= u_order[i - 1];
            end
        end
    end

    assign demap_valid = u_done[MULT_LATENCY - 1];
    assign demap_index = u_index[MULT_LATENCY - 1];
    assign demap_order = u_order[MULT_LATENCY - 1];

    for (genvar i = 0; i < 4; i++) begin : g_demap
        assign demap_product[i] = cell_product(product, product_prev, U_CELL + i, U_CELL + 3);
    end

    // head operand multiplexers, each source gated by its cycle and ORed
    logic [HEAD-1:0] taken;
    logic [HEAD-1:0] clash;

    always_comb begin
        for (int h = 0; h < HEAD; h++) begin
            operand_a[h] = '0;
            operand_b[h] = '0;
            taken[h]     = 1'b0;
            clash[h]     = 1'b0;
            for (int b = 0; b < PREP_BATCHES; b++) begin
                for (int i = 0; i < prep_size(b); i++) begin
                    if (item_mult(b, i) == h && prep_run && head_count == 6'(item_cycle(b, i))) begin
                        operand_a[h] = operand_a[h] | prep_a[5 * b + i];
                        operand_b[h] = operand_b[h] | prep_b[5 * b + i];
                        clash[h]     = clash[h] | taken[h];
                        taken[h]     = 1'b1;
                    end
                end
            end
            for (int s = 0; s < 2; s++) begin
                for (int i = 0; i < 6; i++) begin
                    if (cell_mult(HEAD, (s == 0 ? S0_CELL : S1_CELL) + i) == h
                        && slot_event(slot_run, slot_cycle, slot_active,
                                      cell_cycle(HEAD, (s == 0 ? S0_CELL : S1_CELL) + i))) begin
                        operand_a[h] = operand_a[h] | s_a[s][i];
                        operand_b[h] = operand_b[h] | s_b[s][i];
                        clash[h]     = clash[h] | taken[h];
                        taken[h]     = 1'b1;
                    end
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (cell_mult(HEAD, U_CELL + i) == h
                    && slot_event(slot_run, slot_cycle, slot_active,
                                  U_DELAY * SLOT_LENGTH + cell_cycle(HEAD, U_CELL + i))) begin
                    operand_a[h] = operand_a[h] | u_a[i];
                    operand_b[h] = operand_b[h] | u_b[i];
                    clash[h]     = clash[h] | taken[h];
                    taken[h]     = 1'b1;
                end
            end
        end
    end

    // checks start after the first edge, when the top's reset register has acted
    logic checks_armed = 1'b0;
    always @(posedge clk) checks_armed <= 1'b1;

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) clash == '0)
        else $error("two head operands on one multiplier");

    // a group never spans more than 32 cycles of the head, so the lane takes one every 32 cycles
    if (group_span(HEAD) > 32) begin : g_too_few
        assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) 1'b0)
            else $error("NUM_MULT %0d is below the floor of the head schedule", NUM_MULT);
    end

endmodule
