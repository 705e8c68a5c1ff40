package lane_pkg;

    // pool partition
    localparam int TAIL_MULT = 6;
    localparam int MULT_LATENCY = 2;
    localparam int DEMAP_STAGES = 5;

    // head program, cycles counted from the admission cycle
    localparam int PREP_READY = 3;
    localparam int PREP_BATCHES = 6;
    localparam int SLOT_CELLS = 16;
    localparam int S0_CELL = 0;
    localparam int S1_CELL = 6;
    localparam int U_CELL = 12;

    // tail frame, phases of the 32-cycle frame modulo 8 for the tracker
    localparam int TRACK_LOAD = 7;
    localparam int TRACK_HD0 = 0;
    localparam int TRACK_HD1 = 1;
    localparam int TRACK_UP0 = 3;
    localparam int TRACK_UP1 = 4;
    localparam int TRACK_PW0 = 5;
    localparam int TRACK_PW1 = 6;

    // inverter stage A and stage B issue phases of the 32-cycle frame
    localparam int INV_DETH = 2;
    localparam int INV_N1 = 5;
    localparam int INV_R1 = 5;
    localparam int INV_K0 = 6;
    localparam int INV_N = 7;
    localparam int INV_N2 = 10;
    localparam int INV_R2 = 10;
    localparam int INV_K1 = 13;
    localparam int INV_T0 = 15;
    localparam int INV_D1 = 15;
    localparam int INV_A = 18;
    localparam int INV_T1 = 21;
    localparam int INV_D2 = 22;
    localparam int INV_W1 = 23;
    localparam int INV_W2 = 26;

    // head schedule
    // Prep batches are P(0,0), P(0,1), P(1,0), P(1,1) of five products and Q(0), Q(1) of four.
    // Each batch is placed greedily in at most two consecutive cycles, so that its consumer
    // needs only the product and the product of the cycle before. The tables hold one byte
    // per item (batch x 5 + item) and one byte per batch for its last cycle.

    localparam int PREP_ITEMS = PREP_BATCHES * 5;

    function automatic int prep_size(input int batch);
        return (batch < 4) ? 5 : 4;
    endfunction

    function automatic logic [8*PREP_ITEMS-1:0] prep_table(input int mults, input int want);
        int used [0:63];
        int last [0:PREP_BATCHES-1];
        int ready;
        int size;
        int t;
        int free_first;
        int free_second;
        logic [8*PREP_ITEMS-1:0] cycles;
        logic [8*PREP_ITEMS-1:0] units;
        logic [8*PREP_ITEMS-1:0] lasts;
        cycles = '0;
        units = '0;
        lasts = '0;
        for (int c = 0; c < 64; c++) begin
            used[c] = 0;
        end
        for (int b = 0; b < PREP_BATCHES; b++) begin
            size = prep_size(b);
            if (b < 4) begin
                ready = PREP_READY;
            end else begin
                ready = last[2 * (b - 4)];
                if (last[2 * (b - 4) + 1] > ready) begin
                    ready = last[2 * (b - 4) + 1];
                end
                ready = ready + MULT_LATENCY + 3;
            end
            t = ready;
            free_first = mults - used[t];
            free_second = mults - used[t + 1];
            while (free_first == 0 || free_first + free_second < size) begin
                t = t + 1;
                free_first = mults - used[t];
                free_second = mults - used[t + 1];
            end
            for (int i = 0; i < size; i++) begin
                if (i < free_first) begin
                    cycles[8 * (5 * b + i) +: 8] = 8'(t);
                    units[8 * (5 * b + i) +: 8] = 8'(used[t] + i);
                end else begin
                    cycles[8 * (5 * b + i) +: 8] = 8'(t + 1);
                    units[8 * (5 * b + i) +: 8] = 8'(used[t + 1] + i - free_first);
                end
            end
            if (size > free_first) begin
                used[t + 1] = used[t + 1] + size - free_first;
                used[t] = mults;
                last[b] = t + 1;
            end else begin
                used[t] = used[t] + size;
                last[b] = t;
            end
            lasts[8 * b +: 8] = 8'(last[b]);
        end
        if (want == 0) begin
            return cycles;
        end else if (want == 1) begin
            return units;
        end
        return lasts;
    endfunction

    function automatic int prep_last(input int mults, input int batch);
        logic [8*PREP_ITEMS-1:0] lasts;
        lasts = prep_table(mults, 2);
        return int'(lasts[8 * batch +: 8]);
    endfunction

    function automatic int slot_length(input int mults);
        return (SLOT_CELLS + mults - 1) / mults;
    endfunction

    function automatic int cell_cycle(input int mults, input int position);
        return position / mults;
    endfunction

    function automatic int cell_mult(input int mults, input int position);
        return position % mults;
    endfunction

    // cycle in the slot at which the x of stream s is in its register
    function automatic int x_ready(input int mults, input int stream);
        return cell_cycle(mults, (stream == 0 ? S0_CELL : S1_CELL) + 5) + MULT_LATENCY + 2;
    endfunction

    // slots between a carrier's S products and its U products
    function automatic int u_delay(input int mults);
        int length;
        int wait_cycles;
        length = slot_length(mults);
        wait_cycles = x_ready(mults, 0);
        if (x_ready(mults, 1) > wait_cycles) begin
            wait_cycles = x_ready(mults, 1);
        end
        wait_cycles = wait_cycles - cell_cycle(mults, U_CELL);
        return (wait_cycles + length - 1) / length;
    endfunction

    // first cycle of the slot phase
    function automatic int slot_start(input int mults);
        int start;
        int wm;
        start = prep_last(mults, 4);
        if (prep_last(mults, 5) > start) begin
            start = prep_last(mults, 5);
        end
        start = start + 1;
        wm = prep_last(mults, 4) + MULT_LATENCY + 2 - cell_cycle(mults, S0_CELL);
        if (wm > start) begin
            start = wm;
        end
        wm = prep_last(mults, 5) + MULT_LATENCY + 2 - cell_cycle(mults, S1_CELL);
        if (wm > start) begin
            start = wm;
        end
        return start;
    endfunction

    // cycles from a slot's last U product to the end of the U issue, counted from the slot start
    function automatic int u_last(input int mults);
        return u_delay(mults) * slot_length(mults) + cell_cycle(mults, U_CELL + 3);
    endfunction

    // cycles from a slot's start to its LLR word in the output register
    function automatic int slot_lifetime(input int mults);
        return u_last(mults) + MULT_LATENCY + DEMAP_STAGES;
    endfunction

    // issue cycles of a group whose four carriers are all there, first P product to last U product
    function automatic int group_span(input int mults);
        return slot_start(mults) + 3 * slot_length(mults) + u_last(mults) - PREP_READY + 1;
    endfunction

    // arithmetic

    // leading one by halving, so that the search is five selections deep and not a priority chain
    function automatic logic [5:0] lead32(input logic [31:0] value);
        logic [15:0] half;
        logic [7:0]  quarter;
        logic [3:0]  eighth;
        logic [1:0]  pair;
        logic [4:0]  position;
        position[4] = value[31:16] != '0;
        half        = position[4] ? value[31:16] : value[15:0];
        position[3] = half[15:8] != '0;
        quarter     = position[3] ? half[15:8] : half[7:0];
        position[2] = quarter[7:4] != '0;
        eighth      = position[2] ? quarter[7:4] : quarter[3:0];
        position[1] = eighth[3:2] != '0;
        pair        = position[1] ? eighth[3:2] : eighth[1:0];
        position[0] = pair[1];
        return {1'b0, position};
    endfunction

    function automatic logic [5:0] lead36(input logic [35:0] value);
        logic [1:0] top;
        top = (value[35:34] != '0) ? {1'b1, value[35]} : {1'b0, value[33]};
        return (value[35:32] != '0) ? {4'b1000, top} : lead32(value[31:0]);
    endfunction

    // lead of |value| without the negation: ~value has the same leading one unless it is 2^k - 1,
    // whose magnitude 2^k has the lead of 2^(k+1) - 1, so both searches run side by side
    function automatic logic [5:0] lead_magnitude(input logic signed [35:0] value);
        logic [35:0] ones;
        logic        carry;
        ones  = value[35] ? ~value : value;
        carry = value[35] && ones != '0 && ((ones >> 1) & ~ones) == '0;
        return carry ? lead36({ones[34:0], 1'b1}) : lead36(ones);
    endfunction

    function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
        return (first > second) ? first : second;
    endfunction

    // seed of the reciprocal, 2^29 / (2^14 + 256 index + 128) rounded
    function automatic logic [15:0] seed(input logic [5:0] index);
        logic [31:0] divisor;
        logic [31:0] quotient;
        divisor = 32'd16512 + {18'd0, index, 8'd0};
        quotient = 32'h4000_0000 / divisor;
        return 16'((quotient + 32'd1) >> 1);
    endfunction

endpackage
