`timescale 1ns/1ps

module seward_eq_tb;

    localparam int CARRIERS    = 1920;
    localparam int MAX_LINES   = 16384;
    localparam int MAX_SYMBOLS = 64;
    localparam int SNR_ENTRIES = 1920;
    localparam int MAX_EVENTS  = 16384;
    localparam int MAX_ERRORS  = 20;

    // register map
    localparam logic [15:0] ADDR_ID         = 16'h0000;
    localparam logic [15:0] ADDR_COMMAND    = 16'h0004;
    localparam logic [15:0] ADDR_STATUS     = 16'h0008;
    localparam logic [15:0] ADDR_DISCARDS   = 16'h000C;
    localparam logic [15:0] ADDR_ZC_PERIOD  = 16'h0010;
    localparam logic [15:0] ADDR_CFG_TRACK  = 16'h0020;
    localparam logic [15:0] ADDR_CFG_START  = 16'h0024;
    localparam logic [15:0] ADDR_CFG_ZC     = 16'h0028;
    localparam logic [15:0] ADDR_CFG_ZC_MIN = 16'h002C;
    localparam logic [15:0] ADDR_CFG_ZC_MAX = 16'h0030;
    localparam logic [15:0] ADDR_TONE_MAP   = 16'h2000;
    localparam logic [15:0] ADDR_SNR_MAP    = 16'h4000;

    localparam logic [31:0] ID_VALUE = 32'h5345_0001;

    localparam int STATUS_APPLY_PENDING   = 0;
    localparam int STATUS_RESTART_PENDING = 1;
    localparam int STATUS_CORE_RESET      = 2;
    localparam int STATUS_RUNNING         = 3;
    localparam int STATUS_ZC_LOCKED       = 4;
    localparam int STATUS_SLOT_VALID      = 5;

    localparam logic [1:0] TRANS_IDLE   = 2'd0;
    localparam logic [1:0] TRANS_BUSY   = 2'd1;
    localparam logic [1:0] TRANS_NONSEQ = 2'd2;
    localparam logic [1:0] TRANS_SEQ    = 2'd3;

    // clocks
    real clk_period;
    real hclk_period;
    logic clk;
    logic hclk;

    initial begin
        clk_period = 8.695;
        void'($value$plusargs("period_ns=%f", clk_period));
        clk = 1'b0;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // hclk is 0.065% slower than 50 MHz so that its edges walk through every phase of clk, and a stopped
    // hclk rests low
    bit hclk_stopped;

    initial begin
        hclk_period = 20.013;
        hclk = 1'b0;
        #3.7;
        forever begin
            #(hclk_period / 2.0);
            if (hclk || !hclk_stopped)
                hclk = ~hclk;
        end
    end

    // design
    logic         rst_n;
    logic         fft_valid;
    logic         fft_ready;
    logic [47:0]  fft_data;
    logic [10:0]  fft_index;
    logic         llr_valid;
    logic         llr_ready;
    logic         llr_first;
    logic [143:0] llr_data;
    logic         hresetn;
    logic         ahb_sel;
    logic [15:0]  ahb_addr;
    logic [1:0]   ahb_trans;
    logic         ahb_write;
    logic [2:0]   ahb_size;
    logic [2:0]   ahb_burst;
    logic [3:0]   ahb_prot;
    logic [31:0]  ahb_wdata;
    logic         ahb_ready;
    logic         ahb_readyout;
    logic [31:0]  ahb_rdata;
    logic         ahb_resp;
    logic         zc_in;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    seward_eq dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .fft_valid    (fft_valid),
        .fft_ready    (fft_ready),
        .fft_data     (fft_data),
        .fft_index    (fft_index),
        .llr_valid    (llr_valid),
        .llr_ready    (llr_ready),
        .llr_first    (llr_first),
        .llr_data     (llr_data),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_burst    (ahb_burst),
        .ahb_prot     (ahb_prot),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp),
        .zc_in        (zc_in),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // bus multiplexer of a one-slave fabric: a default slave answers data phases that are not ours
    logic data_phase_selected;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn)
            data_phase_selected <= 1'b0;
        else if (ahb_ready)
            data_phase_selected <= ahb_sel;
    end

    assign ahb_ready = data_phase_selected ? ahb_readyout : 1'b1;

    // verdict
    string test_name;
    string test_list[$];
    longint test_start_cycle;
    int    test_number;
    int    errors;
    longint cycle;
    longint watchdog_limit;

    function automatic void fail(input string text);
        errors++;
        $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors in test=%s, stopped", errors, test_name);
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
        $finish;
    endtask

    // random numbers
    logic [31:0] random_state;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    // case files
    logic [63:0]  case_fft   [MAX_LINES];
    logic [147:0] case_llr   [MAX_LINES];
    logic [47:0]  case_bits  [MAX_LINES];
    logic [71:0]  case_events[MAX_EVENTS];
    logic [31:0]  case_snr   [SNR_ENTRIES];
    logic [31:0]  case_config[8];
    logic [31:0]  case_track [MAX_SYMBOLS];
    string        case_name;
    int           case_lines;
    int           case_symbols;
    int           case_events_count;
    int           case_snr_count;
    int           case_reset_event;
    int           case_symbol_line [MAX_SYMBOLS + 1];
    int           case_symbol_event[MAX_SYMBOLS + 1];
    int           case_symbol_slot [MAX_SYMBOLS];

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        string files[7];
        int carriers;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        files = '{"fft.hex", "llr.hex", "bits.hex", "events.hex", "snr_entries.hex", "config.hex", "track.hex"};
        foreach (files[entry])
            if (!file_exists({folder, files[entry]})) begin
                fail({"case ", name, " has no ", files[entry]});
                finish_run();
            end

        // unread entries keep their top bit set
        for (int line = 0; line < MAX_LINES; line++) begin
            case_fft[line]  = '1;
            case_llr[line]  = '1;
            case_bits[line] = '0;
        end
        for (int entry = 0; entry < MAX_EVENTS; entry++)
            case_events[entry] = '1;
        for (int entry = 0; entry < SNR_ENTRIES; entry++)
            case_snr[entry] = '1;
        for (int entry = 0; entry < 8; entry++)
            case_config[entry] = '1;
        for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++)
            case_track[symbol] = '1;
        $readmemh({folder, "fft.hex"}, case_fft);
        $readmemh({folder, "llr.hex"}, case_llr);
        $readmemh({folder, "bits.hex"}, case_bits);
        $readmemh({folder, "events.hex"}, case_events);
        $readmemh({folder, "snr_entries.hex"}, case_snr);
        $readmemh({folder, "config.hex"}, case_config);
        $readmemh({folder, "track.hex"}, case_track);

        case_lines = 0;
        while (case_lines < MAX_LINES && !case_fft[case_lines][63])
            case_lines++;
        case_snr_count = 0;
        while (case_snr_count < SNR_ENTRIES && !case_snr[case_snr_count][31])
            case_snr_count++;
        case_symbols = 0;
        for (int line = 0; line < case_lines; line++) begin
            if (case_llr[line][147])
                fail($sformatf("case %s: llr.hex ends before fft.hex at line %0d", name, line));
            if (case_fft[line][58:48] == 11'd0 && case_symbols < MAX_SYMBOLS) begin
                case_symbol_line[case_symbols] = line;
                case_symbols++;
            end
        end
        case_symbol_line[case_symbols] = case_lines;
        for (int entry = 0; entry < 5; entry++)
            if (case_config[entry][31:24] == 8'hFF)
                fail($sformatf("case %s: config.hex has fewer than 5 words", name));
        for (int symbol = 0; symbol < case_symbols; symbol++)
            if (case_track[symbol] == 32'hFFFF_FFFF)
                fail($sformatf("case %s: track.hex has no line for symbol %0d", name, symbol));

        // events, which must describe the same carriers
        case_events_count = 0;
        case_reset_event = -1;
        carriers = 0;
        for (int entry = 0; entry < MAX_EVENTS && case_events[entry][71:68] != 4'hF; entry++) begin
            case (case_events[entry][71:68])
                4'h2: if (case_reset_event < 0) case_reset_event = entry;
                4'h5: begin
                    if (case_events_count < case_symbols) begin
                        case_symbol_event[case_events_count] = entry;
                        case_symbol_slot[case_events_count] = int'(case_events[entry][1:0]);
                    end
                    case_events_count++;
                end
                4'h6: begin
                    if (carriers < case_lines && case_events[entry][58:0] != case_fft[carriers][58:0])
                        fail($sformatf("case %s: carrier event %0d differs from fft.hex", name, carriers));
                    carriers++;
                end
                default: ;
            endcase
            case_symbol_event[case_symbols] = entry + 1;
        end
        if (case_events_count != case_symbols || carriers != case_lines)
            fail($sformatf("case %s: events.hex has %0d symbols and %0d carriers, fft.hex %0d and %0d", name,
                           case_events_count, carriers, case_symbols, case_lines));
        if (case_lines == 0 || case_symbols == 0) begin
            fail({"case ", name, " has no symbol"});
            finish_run();
        end
        $display("case %s: %0d carriers in %0d symbols, %0d SNR entries", name, case_lines, case_symbols,
                 case_snr_count);
    endtask

    // carriers and expected words
    typedef struct packed {
        logic [10:0]  index;
        logic [47:0]  data;
        logic         has_word;
        logic         check_word;
        logic [143:0] word;
        logic [23:0]  bit_mask;
        logic [23:0]  bit_value;
        logic [15:0]  line;
        logic [7:0]   symbol;
    } carrier_t;

    typedef struct packed {
        carrier_t    carrier;
        logic [31:0] accept_cycle;
        logic [31:0] symbol_start;
    } expected_t;

    function automatic carrier_t case_carrier(input int line, input int symbol);
        carrier_t carrier;
        carrier.index      = case_fft[line][58:48];
        carrier.data       = case_fft[line][47:0];
        carrier.has_word   = !case_llr[line][145];
        carrier.check_word = 1'b1;
        carrier.word       = case_llr[line][143:0];
        carrier.bit_mask   = case_bits[line][47:24];
        carrier.bit_value  = case_bits[line][23:0];
        carrier.line       = 16'(line);
        carrier.symbol     = 8'(symbol);
        return carrier;
    endfunction

    carrier_t  fft_queue[$];
    expected_t expect_queue[$];
    carrier_t  fft_current;
    bit        fft_offered;
    int        fft_gap_percent;
    int        pushed_zero;
    int        junk_count;
    longint    fft_hold_until;
    longint    offer_cycle;
    int        zero_waits[$];
    logic [143:0] unchecked_words[$];

    task automatic push_symbols(input int first, input int count);
        carrier_t carrier;
        for (int symbol = first; symbol < first + count && symbol < case_symbols; symbol++)
            for (int line = case_symbol_line[symbol]; line < case_symbol_line[symbol + 1]; line++) begin
                carrier = case_carrier(line, symbol);
                pushed_zero += int'(carrier.index == 11'd0);
                fft_queue.push_back(carrier);
            end
    endtask

    // carriers that the discard rule must drop
    task automatic push_junk(input int first_index, input int count);
        carrier_t carrier;
        junk_count += count;
        for (int index = first_index; index < first_index + count; index++) begin
            carrier = '0;
            carrier.index = 11'(index);
            carrier.data  = {16'(random_word()), random_word()};
            carrier.line  = 16'hFFFF;
            fft_queue.push_back(carrier);
        end
    endtask

    // clk side: link checks, carrier driver and LLR scoreboard
    bit     discarding;
    int     last_index;
    int     discards_expected;
    int     zero_count;
    int     accepted_count;
    int     word_count;
    int     skip_count;
    int     short_count;
    longint symbol_start;
    longint last_accept_cycle;
    longint first_accept_cycle;
    longint core_release_cycle;
    int     worst_accept;
    int     worst_symbol;
    int     worst_latency;
    int     full_symbols;
    int     mismatches;
    int     bit_errors;
    int     bits_checked;
    int     quiet_cycles;
    bit     fft_ready_last;
    bit     llr_hold;
    logic [143:0] llr_hold_data;
    logic   llr_hold_first;
    int     llr_mode;
    int     llr_stretch;
    bit     llr_level;

    function automatic int llr_field(input logic [143:0] word, input int stream, input int k);
        logic signed [5:0] value;
        value = word[72 * stream + 6 * k +: 6];
        return int'(value);
    endfunction

    function automatic void accept_carrier(input carrier_t carrier);
        expected_t entry;
        bit drop;
        accepted_count++;
        last_accept_cycle = cycle;
        if (first_accept_cycle < 0)
            first_accept_cycle = cycle;

        // discard rule
        if (carrier.index == 11'd0) begin
            zero_waits.push_back(int'(cycle - offer_cycle));
            if (!discarding && last_index >= 0 && last_index != CARRIERS - 1)
                short_count++;
            drop = 1'b0;
            discarding = 1'b0;
        end else if (discarding) begin
            drop = 1'b1;
        end else if (int'(carrier.index) != last_index + 1) begin
            drop = 1'b1;
            discarding = 1'b1;
            skip_count++;
        end else begin
            drop = 1'b0;
        end
        last_index = int'(carrier.index);

        if (drop) begin
            if (discards_expected < 16'hFFFF)
                discards_expected++;
            if (carrier.has_word)
                fail($sformatf("case line %0d (index %0d): the model gives a word but the discard rule drops the carrier",
                               carrier.line, carrier.index));
            return;
        end
        if (!carrier.has_word) begin
            fail($sformatf("case line %0d (index %0d): kept by the discard rule but the model gives no word",
                           carrier.line, carrier.index));
            return;
        end

        if (carrier.index == 11'd0) begin
            symbol_start = cycle;
            zero_count++;
        end
        entry.carrier      = carrier;
        entry.accept_cycle = 32'(cycle);
        entry.symbol_start = 32'(symbol_start);
        expect_queue.push_back(entry);

        // a kept last index means that the whole symbol was accepted in order
        if (carrier.index == 11'(CARRIERS - 1)) begin
            full_symbols++;
            if (int'(cycle - symbol_start) + 2 > worst_accept)
                worst_accept = int'(cycle - symbol_start) + 2;
        end
    endfunction

    function automatic void take_word();
        expected_t entry;
        int value;
        int latency;
        bit decision;
        word_count++;

        for (int stream = 0; stream < 2; stream++)
            for (int k = 0; k < 12; k++)
                if (llr_field(llr_data, stream, k) == -32)
                    fail($sformatf("LLR %0d of stream %0d is -32", k, stream));

        if (expect_queue.size() == 0) begin
            fail("LLR word sent with no carrier outstanding");
            return;
        end
        entry = expect_queue.pop_front();
        if (!entry.carrier.check_word)
            unchecked_words.push_back(llr_data);

        if (llr_first != (entry.carrier.index == 11'd0))
            fail($sformatf("llr_first %0b on the word of index %0d", llr_first, entry.carrier.index));
        if (entry.carrier.check_word && llr_data != entry.carrier.word) begin
            mismatches++;
            if (mismatches <= 5)
                fail($sformatf("mismatch at case %s line %0d (symbol %0d, index %0d): expected %036h, got %036h",
                               case_name, entry.carrier.line, entry.carrier.symbol, entry.carrier.index,
                               entry.carrier.word, llr_data));
            else
                errors++;
        end

        // transmitted bits against the LLR signs, positive favours 0
        for (int stream = 0; stream < 2; stream++)
            for (int k = 0; k < 12; k++)
                if (entry.carrier.bit_mask[12 * stream + k]) begin
                    value = llr_field(llr_data, stream, k);
                    decision = entry.carrier.bit_value[12 * stream + k];
                    bits_checked++;
                    if (value == 0 || (value < 0) != decision) begin
                        bit_errors++;
                        if (bit_errors <= 5)
                            fail($sformatf("decision error at line %0d (index %0d) stream %0d LLR %0d: %0d for a %0b bit",
                                           entry.carrier.line, entry.carrier.index, stream, k, value, decision));
                        else
                            errors++;
                    end
                end

        latency = int'(cycle) - int'(entry.accept_cycle);
        if (latency > worst_latency)
            worst_latency = latency;
        if (entry.carrier.index == 11'(CARRIERS - 1) && int'(cycle) - int'(entry.symbol_start) > worst_symbol)
            worst_symbol = int'(cycle) - int'(entry.symbol_start);
    endfunction

    always @(posedge clk) begin
        // held low in reset, judged once the reset asserted at the start has acted
        if (!rst_n && cycle >= 2) begin
            if (fft_ready)
                fail("fft_ready high during core reset");
            if (llr_valid)
                fail("llr_valid high during core reset");
        end
        if (fft_ready && fft_ready_last && cycle >= 2)
            fail("fft_ready high in two consecutive cycles");
        fft_ready_last = fft_ready;

        // llr link
        if (llr_hold && rst_n) begin
            if (!llr_valid)
                fail("llr_valid fell before the word was taken");
            else if (llr_data != llr_hold_data || llr_first != llr_hold_first)
                fail("llr_data or llr_first changed before the word was taken");
        end
        if (llr_valid && llr_ready && rst_n) begin
            take_word();
            quiet_cycles = 0;
        end
        llr_hold       = llr_valid && !llr_ready && rst_n;
        llr_hold_data  = llr_data;
        llr_hold_first = llr_first;

        // fft link
        if (fft_offered && fft_ready && rst_n) begin
            accept_carrier(fft_current);
            fft_offered = 1'b0;
            quiet_cycles = 0;
        end
        if (!fft_offered && fft_queue.size() != 0 && cycle >= fft_hold_until && random_below(100) >= fft_gap_percent) begin
            fft_current = fft_queue.pop_front();
            fft_offered = 1'b1;
            offer_cycle = cycle;
            fft_valid <= 1'b1;
            fft_index <= fft_current.index;
            fft_data  <= fft_current.data;
        end else if (!fft_offered) begin
            fft_valid <= 1'b0;
            fft_index <= 11'(random_word());
            fft_data  <= {16'(random_word()), random_word()};
        end

        // fec backpressure, with long stretches low in mode 1
        if (llr_mode == 0) begin
            llr_ready <= 1'b1;
        end else begin
            if (llr_stretch == 0) begin
                llr_level = !llr_level;
                if (llr_level)
                    llr_stretch = 1 + random_below(24);
                else if (random_below(4) == 0)
                    llr_stretch = 60 + random_below(300);
                else
                    llr_stretch = 1 + random_below(6);
            end
            llr_stretch--;
            llr_ready <= llr_level;
        end

        // watchdogs
        if ((fft_offered || expect_queue.size() != 0) && rst_n)
            quiet_cycles++;
        else
            quiet_cycles = 0;
        if (quiet_cycles > 6000) begin
            fail($sformatf("no transfer on either link for 6000 cycles, %0d carriers queued, %0d words outstanding",
                           fft_queue.size() + int'(fft_offered), expect_queue.size()));
            finish_run();
        end
        if (cycle - test_start_cycle > watchdog_limit) begin
            fail($sformatf("watchdog: test=%s still running after %0d cycles", test_name, cycle - test_start_cycle));
            finish_run();
        end
        cycle++;
    end

    // core reset
    task automatic assert_core_reset();
        rst_n = 1'b0;
        fft_queue.delete();
        expect_queue.delete();
        fft_offered = 1'b0;
        pushed_zero = zero_count;
        junk_count = 0;
        llr_hold = 1'b0;
        discarding = 1'b1;
        discards_expected = 0;
        last_index = -1;
        first_accept_cycle = -1;
    endtask

    task automatic release_core_reset();
        #(0.29 * clk_period);
        rst_n = 1'b1;
        core_release_cycle = cycle;
    endtask

    // ahb-lite master, pipelined
    typedef struct packed {
        logic        write;
        logic [1:0]  trans;
        logic [2:0]  size;
        logic [2:0]  burst;
        logic [15:0] addr;
        logic [31:0] wdata;
    } request_t;

    request_t    requests[16];
    logic [31:0] result_data[16];
    bit          result_error[16];
    bit          result_aborted[16];
    int          result_waits[16];
    longint      result_cycle[16];
    bit          ahb_busy;
    bit          ahb_in_data_phase;
    bit          ahb_release_fabric;
    bit          ahb_release_core;

    function automatic request_t request(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                        input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                                        input logic [2:0] burst = 3'd0);
        request_t entry;
        entry.write = write;
        entry.trans = trans;
        entry.size  = size;
        entry.burst = burst;
        entry.addr  = addr;
        entry.wdata = wdata;
        return entry;
    endfunction

    task automatic drive_address(input int slot);
        if (slot < 0) begin
            ahb_sel   <= 1'b0;
            ahb_trans <= TRANS_IDLE;
            ahb_write <= 1'b0;
            ahb_addr  <= 16'(random_word());
        end else begin
            ahb_sel   <= 1'b1;
            ahb_trans <= requests[slot].trans;
            ahb_write <= requests[slot].write;
            ahb_addr  <= requests[slot].addr;
            ahb_size  <= requests[slot].size;
            ahb_burst <= requests[slot].burst;
            ahb_prot  <= 4'(random_word());
        end
    endtask

    // one clocked process runs every bus sequence and samples the bus as the slave does
    int ahb_count;
    bit ahb_start;
    bit ahb_done;
    bit ahb_active;
    int address_slot;
    int data_slot;
    int next_slot;
    int ahb_waits;
    bit error_cycle;

    always @(posedge hclk) begin
        if (ahb_active && !hresetn) begin
            drive_address(-1);
            ahb_in_data_phase = 1'b0;
            ahb_active = 1'b0;
            ahb_done = 1'b1;
        end else if (ahb_active && ahb_ready) begin
            if (data_slot >= 0) begin
                result_error[data_slot]   = ahb_resp;
                result_data[data_slot]    = ahb_rdata;
                result_aborted[data_slot] = 1'b0;
                result_waits[data_slot]   = ahb_waits;
                result_cycle[data_slot]   = cycle;
                if (ahb_resp && !error_cycle)
                    fail($sformatf("one-cycle ERROR response at %04h", requests[data_slot].addr));
            end
            data_slot = address_slot;
            address_slot = next_slot < ahb_count ? next_slot : -1;
            if (next_slot < ahb_count)
                next_slot++;
            drive_address(address_slot);
            if (data_slot >= 0)
                ahb_wdata <= requests[data_slot].write ? requests[data_slot].wdata : random_word();
            ahb_in_data_phase = data_slot >= 0;
            ahb_waits = 0;
            error_cycle = 1'b0;
            if (data_slot < 0 && address_slot < 0) begin
                ahb_active = 1'b0;
                ahb_done = 1'b1;
            end
        end else if (ahb_active) begin
            if (ahb_resp)
                error_cycle = 1'b1;
            else if (error_cycle)
                fail("ERROR response not completed in its second cycle");
            ahb_waits++;
            if (ahb_waits == 20000) begin
                fail($sformatf("AHB transfer at %04h never completed", requests[data_slot].addr));
                finish_run();
            end
        end

        if (!ahb_active && ahb_start) begin
            ahb_start = 1'b0;
            for (int slot = 0; slot < ahb_count; slot++) begin
                result_error[slot]   = 1'b0;
                result_aborted[slot] = 1'b1;
                result_waits[slot]   = 0;
                result_data[slot]    = '0;
            end
            if (ahb_release_fabric) begin
                hresetn <= 1'b1;
                ahb_release_fabric = 1'b0;
            end
            if (ahb_release_core) begin
                rst_n = 1'b1;
                core_release_cycle = cycle;
                ahb_release_core = 1'b0;
            end
            drive_address(0);
            address_slot = 0;
            data_slot = -1;
            next_slot = 1;
            ahb_waits = 0;
            error_cycle = 1'b0;
            ahb_active = 1'b1;
        end
    end

    task automatic ahb_sequence(input int count);
        while (ahb_busy)
            @(posedge hclk);
        ahb_busy = 1'b1;
        ahb_count = count;
        ahb_done = 1'b0;
        ahb_start = 1'b1;
        wait (ahb_done);
        ahb_busy = 1'b0;
    endtask

    task automatic bus_write(input logic [15:0] addr, input logic [31:0] data, output bit error);
        requests[0] = request(1'b1, addr, data);
        ahb_sequence(1);
        error = result_error[0];
    endtask

    task automatic bus_read(input logic [15:0] addr, output logic [31:0] data, output bit error);
        requests[0] = request(1'b0, addr, '0);
        ahb_sequence(1);
        data = result_data[0];
        error = result_error[0];
    endtask

    task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
        bit error;
        bus_write(addr, data, error);
        if (error || result_aborted[0])
            fail($sformatf("write of %08h to %04h ended with ERROR", data, addr));
    endtask

    task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
        bit error;
        bus_read(addr, data, error);
        if (error || result_aborted[0])
            fail($sformatf("read of %04h ended with ERROR", addr));
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        logic [31:0] data;
        read_ok(addr, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
    endtask

    task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
        requests[0] = request(write, addr, random_word(), size);
        ahb_sequence(1);
        if (!result_error[0])
            fail($sformatf("%s (%04h, size %0d, write %0b) ended with OKAY, expected ERROR", what, addr, size, write));
    endtask

    function automatic logic [15:0] tone_address(input int slot, input int word, input int half);
        return 16'(ADDR_TONE_MAP + 8 * (240 * slot + word) + 4 * half);
    endfunction

    task automatic write_tone_word(input int slot, input int word, input logic [63:0] value);
        write_ok(tone_address(slot, word, 0), value[31:0]);
        write_ok(tone_address(slot, word, 1), value[63:32]);
    endtask

    task automatic read_tone_word(input int slot, input int word, output logic [63:0] value);
        read_ok(tone_address(slot, word, 0), value[31:0]);
        read_ok(tone_address(slot, word, 1), value[63:32]);
    endtask

    task automatic read_status(output logic [31:0] status);
        read_ok(ADDR_STATUS, status);
    endtask

    task automatic wait_status(input int bit_number, input bit level, input int limit, input string what);
        logic [31:0] status;
        longint start;
        start = cycle;
        forever begin
            read_status(status);
            if (status[bit_number] == level)
                break;
            if (cycle - start > limit) begin
                fail($sformatf("%s: STATUS bit %0d not %0b after %0d cycles (STATUS %08h)", what, bit_number,
                               level, limit, status));
                break;
            end
        end
    endtask

    task automatic apply(input string what);
        write_ok(ADDR_COMMAND, 32'h1);
        wait_status(STATUS_APPLY_PENDING, 1'b0, 2000, what);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic wait_until_cycle(input longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_accepted(input int count);
        while (accepted_count < count)
            @(posedge clk);
    endtask

    task automatic wait_zero(input int count);
        while (zero_count < count)
            @(posedge clk);
    endtask

    task automatic wait_fed();
        while (fft_queue.size() != 0 || fft_offered)
            @(posedge clk);
    endtask

    task automatic wait_drain();
        wait_fed();
        while (expect_queue.size() != 0)
            @(posedge clk);
        wait_cycles(60);
    endtask

    // fabric reset asserted at an arbitrary phase, released after a hclk edge as the fabric does
    task automatic assert_fabric_reset();
        #(1.3 + 0.01 * real'(random_below(1500)));
        hresetn <= 1'b0;
    endtask

    // a reset in the data phase of the next bus transfer: 1 for the core reset, 2 for the fabric reset.
    // It runs as a process of its own because Verilator loses the join of a fork in a split coverage build.
    int reset_in_data_phase;

    initial begin
        reset_in_data_phase = 0;
        forever begin
            @(posedge hclk);
            if (reset_in_data_phase != 0 && ahb_in_data_phase) begin
                if (reset_in_data_phase == 1) begin
                    #(0.5 * hclk_period + 0.001 * real'(random_below(8000)));
                    assert_core_reset();
                    #1;
                    if (fft_ready || llr_valid)
                        fail("fft_ready or llr_valid high just after rst_n was asserted");
                end else begin
                    assert_fabric_reset();
                end
                reset_in_data_phase = 0;
            end
        end
    end

    // configuration that the core holds, as far as the bench has applied it
    logic [31:0] applied_track;
    logic [31:0] applied_start;

    task automatic write_config();
        write_ok(ADDR_CFG_TRACK,  case_config[0]);
        write_ok(ADDR_CFG_START,  case_config[1]);
        write_ok(ADDR_CFG_ZC,     case_config[2]);
        write_ok(ADDR_CFG_ZC_MIN, case_config[3]);
        write_ok(ADDR_CFG_ZC_MAX, case_config[4]);
        applied_track = case_config[0];
        applied_start = case_config[1];
    endtask

    task automatic apply_values(input logic [31:0] track, input logic [31:0] start, input string what);
        write_ok(ADDR_CFG_TRACK, track);
        write_ok(ADDR_CFG_START, start);
        apply(what);
        applied_track = track;
        applied_start = start;
    endtask

    // one event of the case between symbols; slots outside slot_mask keep their tone map
    task automatic run_event(input int entry, input logic [3:0] slot_mask);
        logic [71:0] event_word;
        logic [31:0] value;
        int slot;
        bit error;
        event_word = case_events[entry];
        case (event_word[71:68])
            4'h1: begin
                wait_fed();
                apply_values(event_word[31:0], event_word[63:32], $sformatf("case %s event %0d", case_name, entry));
            end
            4'h3: begin
                wait_fed();
                write_ok(ADDR_COMMAND, 32'h2);

                // the core restarts at the first index 0 offered after it has taken the request, so the
                // next symbol waits until the request is well across the crossing
                wait_hclk(16);
            end
            4'h4: begin
                slot = (int'(event_word[47:32]) - int'(ADDR_TONE_MAP)) / 8 / 240;
                if (slot >= 0 && slot < 4 && slot_mask[slot]) begin
                    wait_fed();
                    bus_write(event_word[47:32], event_word[31:0], error);
                    if (error != event_word[64])
                        fail($sformatf("case %s event %0d: tone-map write to %04h ended with %s", case_name, entry,
                                       event_word[47:32], error ? "ERROR" : "OKAY"));
                end
            end
            4'h7: begin
                wait_fed();
                read_ok(ADDR_DISCARDS, value);
                if (int'(value[15:0]) != int'(event_word[15:0]) + junk_count)
                    fail($sformatf("case %s event %0d: DISCARDS reads %0d, the model gives %0d and the bench added %0d",
                                   case_name, entry, value[15:0], event_word[15:0], junk_count));
            end
            default: ;
        endcase
    endtask

    // the events after the carriers of symbol - 1 and ahead of symbol
    task automatic run_events(input int symbol, input logic [3:0] slot_mask = 4'b1111);
        int first;
        if (symbol == 0)
            first = case_reset_event + 1;
        else
            first = case_symbol_event[symbol - 1] + 1 + case_symbol_line[symbol] - case_symbol_line[symbol - 1];
        for (int entry = first; entry < case_symbol_event[symbol]; entry++)
            run_event(entry, slot_mask);
    endtask

    function automatic bit events_between(input int first, input int last);
        for (int symbol = first + 1; symbol <= last; symbol++)
            for (int entry = case_symbol_event[symbol - 1] + 1 + case_symbol_line[symbol] - case_symbol_line[symbol - 1];
                 entry < case_symbol_event[symbol]; entry++)
                if (case_events[entry][71:68] != 4'h7)
                    return 1'b1;
        return 1'b0;
    endfunction

    // symbols in order with the events between them, all in slot 0
    task automatic play_case(input int first, input int count);
        for (int symbol = first; symbol < first + count && symbol < case_symbols; symbol++) begin
            if (case_symbol_slot[symbol] != 0)
                fail($sformatf("case %s symbol %0d needs slot %0d", case_name, symbol, case_symbol_slot[symbol]));
            if (symbol > first)
                run_events(symbol);
            push_symbols(symbol, 1);
        end
        if (first + count >= case_symbols)
            run_events(case_symbols);
    endtask

    task automatic check_core_restart(input string what);
        if (first_accept_cycle - core_release_cycle < 480)
            fail($sformatf("%s: first carrier taken %0d cycles after release, before the 480-cycle map start",
                           what, first_accept_cycle - core_release_cycle));
    endtask

    // from power-up to a running core with the case's registers and its tone-map writes for the slots given
    task automatic bring_up(input string name, input logic [3:0] slot_mask = 4'b0001);
        load_case(name);
        wait_hclk(3);
        @(posedge hclk);
        hresetn <= 1'b1;
        wait_hclk(2);
        write_config();
        wait_cycles(2);
        release_core_reset();
        wait_status(STATUS_RUNNING, 1'b1, 4000, "bring-up");
        run_events(0, slot_mask);
    endtask

    // core reset into the next case, with its registers and its tone-map writes for slot 0
    task automatic switch_case(input string name);
        wait_drain();
        assert_core_reset();
        load_case(name);
        write_config();
        wait_cycles(20);
        release_core_reset();
        wait_status(STATUS_RUNNING, 1'b1, 4000, {"core reset into case ", name});
        run_events(0, 4'b0001);
    endtask

    task automatic check_discards(input string what);
        logic [31:0] value;
        read_ok(ADDR_DISCARDS, value);
        if (value[15:0] != 16'(discards_expected))
            fail($sformatf("%s: DISCARDS reads %0d, expected %0d", what, value[15:0], discards_expected));
    endtask

    // final SNR entries of the case from entry number first on, read word by word
    task automatic check_snr(input int first);
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] word;
        int number;
        int last_word;
        int wrong;
        int checked;
        last_word = -1;
        wrong = 0;
        checked = 0;
        for (int entry = 0; entry < case_snr_count; entry++) begin
            number = int'(case_snr[entry][26:16]);
            if (number < first)
                continue;
            if (number / 4 != last_word) begin
                last_word = number / 4;
                read_ok(16'(int'(ADDR_SNR_MAP) + 8 * last_word), low);
                read_ok(16'(int'(ADDR_SNR_MAP) + 8 * last_word + 4), high);
                word = {high, low};
            end
            checked++;
            if (word[16 * (number % 4) +: 16] != case_snr[entry][15:0]) begin
                wrong++;
                if (wrong <= 3)
                    fail($sformatf("case %s: SNR entry %0d reads %04h, the model gives %04h", case_name, number,
                                   word[16 * (number % 4) +: 16], case_snr[entry][15:0]));
                else
                    errors++;
            end
        end
        $display("case %s: %0d SNR entries checked, %0d wrong", case_name, checked, wrong);
    endtask

    // runs

    task automatic test_workload();
        watchdog_limit = 60000;
        bring_up("workload");
        if (case_symbols < 2 || events_between(0, case_symbols - 1))
            fail("case workload must have back-to-back symbols");
        play_case(0, case_symbols);
        wait_drain();
        check_discards("workload");
        check_snr(0);

        if (full_symbols == 0)
            fail("no full symbol was accepted");
        $display("FIGURE accept_cycles %0d", worst_accept);
        $display("FIGURE symbol_cycles %0d", worst_symbol);
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (worst_accept > 3840)
            fail($sformatf("accept_cycles %0d over 3840", worst_accept));
        if (worst_symbol > 5290)
            fail($sformatf("symbol_cycles %0d over 5290", worst_symbol));
        if (worst_latency > 44)
            fail($sformatf("latency_cycles %0d over 44", worst_latency));
    endtask

    task automatic test_stalls();
        watchdog_limit = 90000;
        bring_up("workload");
        fft_gap_percent = 35;
        llr_mode = 1;
        play_case(0, case_symbols < 3 ? case_symbols : 3);
        wait_drain();
        llr_mode = 0;
        check_discards("stalls");
    endtask

    task automatic test_qam4096();
        watchdog_limit = 50000;
        bring_up("qam4096");
        play_case(0, case_symbols);
        wait_drain();
        if (bits_checked == 0)
            fail("case qam4096 masks no transmitted bit");
        $display("qam4096: %0d words, %0d decisions checked, %0d wrong", word_count, bits_checked, bit_errors);
        check_snr(0);

        // every loading code and the limits of the start values, after a core reset
        switch_case("range");
        play_case(0, case_symbols);
        wait_drain();
        check_snr(0);
        check_discards("range");
    endtask

    task automatic test_training();
        bit training_seen;
        watchdog_limit = 30000;
        bring_up("rotated");
        training_seen = 1'b0;
        for (int symbol = 0; symbol < case_symbols; symbol++)
            training_seen |= case_track[symbol][8];
        if (!training_seen)
            fail("case rotated has no training symbol");
        play_case(0, case_symbols);
        wait_drain();
        if (bits_checked == 0)
            fail("case rotated masks no transmitted bit");
        $display("rotated: %0d decisions checked after training, %0d wrong", bits_checked, bit_errors);
        check_snr(0);
    endtask

    // every group of a full symbol trained from the identity start, then decided
    task automatic test_acquisition();
        int checked_before;
        int wrong_before;
        watchdog_limit = 40000;
        bring_up("acquisition");
        if (case_symbols < 2 || !case_track[0][8] || case_track[case_symbols - 1][8])
            fail("case acquisition must start with training symbols and end with a data symbol");
        checked_before = bits_checked;
        wrong_before = bit_errors;
        play_case(0, case_symbols);
        wait_drain();
        if (bits_checked - checked_before < 4 * CARRIERS)
            fail($sformatf("case acquisition masks %0d bits, fewer than QPSK on every carrier",
                           bits_checked - checked_before));
        $display("acquisition: %0d decisions checked after training, %0d wrong", bits_checked - checked_before,
                 bit_errors - wrong_before);
    endtask

    task automatic test_noise();
        watchdog_limit = 30000;
        bring_up("noise_per_chain");
        play_case(0, case_symbols);
        wait_drain();
        check_snr(0);

        // inverse noise held at its ceiling
        switch_case("ceiling");
        if (case_config[0][2:0] != 3'd7 || case_symbols < 12)
            fail("case ceiling must hold its channel at MU_H = 7 for twelve symbols at least");
        play_case(0, case_symbols);
        wait_drain();
        check_snr(0);
        check_discards("ceiling");
    endtask

    task automatic test_discontinuity();
        watchdog_limit = 40000;
        bring_up("cut");

        // carriers ahead of the first index 0 after reset are dropped too
        push_junk(7, 5);
        play_case(0, case_symbols);
        wait_drain();
        if (skip_count == 0)
            fail("case cut has no skipped index");
        if (short_count == 0)
            fail("case cut has no symbol cut short");
        $display("discontinuity: %0d skips, %0d symbols cut short, %0d carriers dropped", skip_count, short_count,
                 discards_expected);
        check_discards("discontinuity");
        check_snr(0);
    endtask

    task automatic test_core_reset();
        logic [31:0] value;
        logic [31:0] status;
        logic [63:0] word;
        logic [31:0] snr_before;
        logic [63:0] tone_before;
        int mark;
        bit error;
        watchdog_limit = 60000;
        bring_up("base");
        if (events_between(0, 1) || case_symbol_slot[0] != 0)
            fail("case base must start with a slot-0 symbol");
        write_tone_word(2, 20, 64'h0123_4567_89AB_CDEF);
        write_tone_word(2, 21, 64'h1111_2222_3333_4444);

        // slot 2 is never used, so its SNR entries stay as they are
        read_ok(16'(int'(ADDR_SNR_MAP) + 8 * 250), snr_before);
        read_tone_word(0, 3, tone_before);

        // in mid-symbol, during the snapshot of a STATUS read
        push_symbols(0, 1);
        wait_accepted(700);
        reset_in_data_phase = 1;
        bus_read(ADDR_STATUS, status, error);
        while (reset_in_data_phase != 0)
            @(posedge hclk);
        if (error || result_aborted[0])
            fail("STATUS read interrupted by core reset did not complete with OKAY");
        else if (status[STATUS_CORE_RESET] && status[7:4] != 4'd0)
            fail($sformatf("STATUS read interrupted by core reset reads %08h, snapshot fields not 0", status));
        read_status(status);
        if (!status[STATUS_CORE_RESET] || status[STATUS_RUNNING] || status[7:4] != 4'd0)
            fail($sformatf("STATUS reads %08h in core reset", status));
        expect_read(ADDR_DISCARDS, 32'h0, 32'hFFFF, "DISCARDS in core reset");
        expect_read(ADDR_ZC_PERIOD, 32'h0, 32'hF_FFFF, "ZC_PERIOD in core reset");
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
        bus_write(tone_address(2, 21, 0), 32'hDEAD_BEEF, error);
        if (!error)
            fail("tone-map write in core reset ended with OKAY");
        bus_read(16'(int'(ADDR_SNR_MAP) + 8 * 250), value, error);
        if (!error)
            fail("SNR-map read in core reset ended with OKAY");

        // an apply written in reset waits for the copy at release
        write_ok(ADDR_COMMAND, 32'h1);
        read_status(status);
        if (!status[STATUS_APPLY_PENDING])
            fail("APPLY written in core reset is not pending");
        wait_cycles(20);
        release_core_reset();
        push_junk(1910, 10);
        push_symbols(0, 1);
        mark = accepted_count;

        // map access in the first hclk cycle once the core takes carriers
        while (first_accept_cycle < 0)
            @(posedge clk);
        read_tone_word(0, 3, word);
        if (word != tone_before)
            fail($sformatf("tone map slot 0 word 3 reads %016h after core reset, %016h before", word, tone_before));
        wait_status(STATUS_APPLY_PENDING, 1'b0, 3000, "APPLY from core reset");
        check_core_restart("reset in mid-symbol");
        read_tone_word(2, 21, word);
        if (word != 64'h1111_2222_3333_4444)
            fail($sformatf("tone-map write in core reset changed the word to %016h", word));
        read_ok(16'(int'(ADDR_SNR_MAP) + 8 * 250), value);
        if (value != snr_before)
            fail($sformatf("SNR map word 250 changed from %08h to %08h over the core reset", snr_before, value));
        wait_accepted(mark + 10 + 900);
        check_discards("after reset in mid-symbol");

        // in the middle of a map write
        reset_in_data_phase = 1;
        bus_write(tone_address(2, 20, 1), 32'h7654_3210, error);
        while (reset_in_data_phase != 0)
            @(posedge hclk);
        if (result_aborted[0])
            fail("map write interrupted by core reset was not completed");
        $display("core reset in mid map write: the write ended with %s", error ? "ERROR" : "OKAY");
        wait_cycles(30);
        release_core_reset();
        push_junk(300, 4);
        push_symbols(0, 1);
        mark = accepted_count;
        wait_accepted(mark + 10);
        check_core_restart("reset in mid map write");
        read_tone_word(2, 20, word);
        if (word != 64'h0123_4567_89AB_CDEF && word != 64'h7654_3210_89AB_CDEF)
            fail($sformatf("tone map word interrupted by core reset reads %016h", word));
        wait_accepted(mark + 4 + 1200);

        // in the middle of an apply handshake
        write_ok(ADDR_COMMAND, 32'h1);
        #(0.001 * real'(random_below(20000)));
        assert_core_reset();
        wait_cycles(40);
        release_core_reset();
        push_junk(5, 2);
        push_symbols(0, 1);
        mark = accepted_count;
        wait_status(STATUS_APPLY_PENDING, 1'b0, 3000, "APPLY in mid handshake");
        wait_accepted(mark + 600);
        check_core_restart("reset in mid apply");

        // later applies still complete, the first as the first transfer after a fabric reset, while its
        // handshake is still settling. The CFG_START write behind it must wait and must not reach the
        // core, which the start values of the restart that follows show.
        if (case_config[0] != 32'h0000_0022 || case_config[1] != 32'h0100_2000 || case_config[2] != 32'h0000_43FF
            || case_config[3] != 32'd843 || case_config[4] != 32'd1278)
            fail("case base must use the reset configuration");
        assert_fabric_reset();
        wait_hclk(3);
        ahb_release_fabric = 1'b1;
        requests[0] = request(1'b1, ADDR_COMMAND, 32'h1);
        requests[1] = request(1'b1, ADDR_CFG_START, 32'hFFFF_2000);
        requests[2] = request(1'b0, ADDR_CFG_START, '0);
        ahb_sequence(3);
        if (result_error[0] || result_aborted[0] || result_error[1] || result_waits[1] == 0)
            fail($sformatf("APPLY after fabric reset and the write behind it: ERROR %0b %0b, %0d wait states",
                           result_error[0], result_error[1], result_waits[1]));
        if (result_error[2] || result_data[2] != 32'hFFFF_2000)
            fail($sformatf("CFG_START reads %08h after the held write", result_data[2]));
        write_ok(ADDR_CFG_START, 32'h0100_2000);
        wait_drain();

        // the restart writes the start values of the last copy, so the first groups of the symbol match again
        write_ok(ADDR_COMMAND, 32'h2);
        wait_hclk(16);
        for (int line = case_symbol_line[0]; line < case_symbol_line[0] + 64; line++)
            fft_queue.push_back(case_carrier(line, 0));
        pushed_zero++;
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "RESTART after the core resets");
        apply("apply after the core resets");
        wait_drain();
        check_discards("after the core resets");
    endtask

    // an APPLY and a STATUS read behind it, cut by a one-clk-cycle core reset while hclk is stopped or slow.
    // The APPLY is still held, so the core copies it again within a few cycles of the release.
    task automatic snapshot_trial(input int edges, input bit stop, input int delay, input string what,
                                  inout int zeroed);
        string when;
        logic [31:0] status;
        longint start;

        // a three-carrier symbol sets SLOT_VALID, so a snapshot taken before the reset reads 0x2 in bits 4 to 7
        push_probe(0, 1'b1);
        wait_drain();

        requests[0] = request(1'b1, ADDR_COMMAND, 32'h1);
        requests[1] = request(1'b0, ADDR_STATUS, '0);
        while (ahb_busy)
            @(posedge hclk);
        ahb_busy = 1'b1;
        ahb_count = 2;
        ahb_done = 1'b0;
        ahb_start = 1'b1;
        wait (ahb_active && data_slot == 1);
        repeat (edges)
            @(posedge hclk);
        hclk_stopped = stop;
        wait_cycles(delay);
        assert_core_reset();
        wait_cycles(1);
        release_core_reset();
        wait_cycles(200);
        hclk_stopped = 1'b0;

        when = $sformatf("%s, core reset %0d hclk edges and %0d clk cycles after the STATUS address phase", what,
                         edges, delay);
        start = cycle;
        while (!ahb_done && cycle - start < 4000)
            @(posedge clk);
        if (!ahb_done) begin
            fail({when, ": the read never completed"});

            // a fabric reset frees the bus, and the registers are written again
            assert_fabric_reset();
            wait (ahb_done);
            @(posedge hclk);
            hresetn <= 1'b1;
            ahb_busy = 1'b0;
            wait_hclk(4);
            write_config();
            apply(what);
        end else begin
            ahb_busy = 1'b0;
            status = result_data[1];
            if (result_error[0] || result_aborted[0])
                fail({when, ": APPLY ended with ERROR"});
            if (result_error[1] || result_aborted[1])
                fail({when, ": STATUS ended with ERROR"});
            else if ((status[STATUS_CORE_RESET] && status[7:4] != 4'd0) || (status[7:4] != 4'd0 && status[7:4] != 4'd2))
                fail($sformatf("%s: STATUS reads %08h", when, status));
            zeroed += int'(status[7:4] == 4'd0);
        end
        wait_status(STATUS_APPLY_PENDING, 1'b0, 4000, what);
        wait_status(STATUS_RUNNING, 1'b1, 4000, what);
        read_status(status);
        if (status[7:4] != 4'd0)
            fail($sformatf("%s: STATUS reads %08h after the core reset, expected no slot", what, status));
    endtask

    task automatic test_snapshot_reset();
        int delays[4];
        int zeroed;
        watchdog_limit = 60000;
        bring_up("start");
        zeroed = 0;
        for (int edges = 1; edges <= 4; edges++)
            snapshot_trial(edges, 1'b1, 20, "hclk stopped", zeroed);
        hclk_period = 100.0;
        delays = '{1, 3, 5, 20};
        foreach (delays[trial])
            snapshot_trial(1, 1'b0, delays[trial], "hclk at 10 MHz", zeroed);
        hclk_period = 20.013;
        $display("STATUS read cut by a core reset: snapshot fields 0 in %0d of 8 trials", zeroed);
        check_discards("snapshot_reset");
    endtask

    task automatic check_fabric_reset_values(input string what);
        logic [31:0] status;
        expect_read(ADDR_CFG_TRACK, 32'h0000_0022, 32'h0000_0177, {"CFG_TRACK after fabric reset ", what});
        expect_read(ADDR_CFG_START, 32'h0100_2000, 32'hFFFF_FFFF, {"CFG_START after fabric reset ", what});
        expect_read(ADDR_CFG_ZC, 32'h0000_43FF, 32'h0000_FFFF, {"CFG_ZC after fabric reset ", what});
        expect_read(ADDR_CFG_ZC_MAX, 32'd1278, 32'hF_FFFF, {"CFG_ZC_MAX after fabric reset ", what});
        expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, {"COMMAND after fabric reset ", what});
        read_status(status);
        if (status[STATUS_APPLY_PENDING] || status[STATUS_RESTART_PENDING] || !status[STATUS_RUNNING])
            fail($sformatf("STATUS reads %08h after fabric reset %s", status, what));
    endtask

    task automatic test_fabric_reset();
        logic [31:0] value;
        logic [63:0] word;
        logic [63:0] tone_before;
        bit error;
        int mark;
        watchdog_limit = 40000;

        // the data symbols run with a setting that differs from the reset value, so a false apply shows
        bring_up("noise_per_chain");
        if (case_symbols < 8 || events_between(4, case_symbols - 1))
            fail("case noise_per_chain must end with data symbols that share one setting");
        write_tone_word(1, 0, 64'hAAAA_5555_AAAA_5555);
        write_tone_word(1, 30, 64'h3030_3030_3030_3030);
        read_tone_word(0, 0, tone_before);
        fft_gap_percent = 70;
        play_case(0, 5);
        push_symbols(5, case_symbols - 5);
        if (applied_track == 32'h22 && applied_start == 32'h0100_2000)
            fail("the data symbols use the reset configuration, so a false apply would not show");
        wait_zero(5);
        mark = accepted_count;

        // in mid-traffic, then a transfer in the first cycle after release
        wait_accepted(mark + 40);
        assert_fabric_reset();
        wait_hclk(4);
        ahb_release_fabric = 1'b1;
        requests[0] = request(1'b1, ADDR_CFG_ZC_MIN, 32'h0001_2345);
        requests[1] = request(1'b0, ADDR_CFG_ZC_MIN, '0);
        ahb_sequence(2);
        if (result_error[0] || result_aborted[0] || result_error[1] || result_data[1][19:0] != 20'h1_2345)
            fail($sformatf("write and read in the first cycle after fabric reset: %0b %0b, read %08h",
                           result_error[0], result_error[1], result_data[1]));
        check_fabric_reset_values("in mid-traffic");
        write_ok(ADDR_CFG_ZC_MIN, 32'd843);

        // in the middle of a map write
        wait_accepted(mark + 250);
        reset_in_data_phase = 2;
        bus_write(tone_address(1, 30, 0), 32'h0303_0303, error);
        while (reset_in_data_phase != 0)
            @(posedge hclk);
        wait_hclk(3);
        ahb_release_fabric = 1'b1;
        requests[0] = request(1'b1, tone_address(1, 31, 0), 32'h3131_3131);
        requests[1] = request(1'b0, tone_address(1, 31, 0), '0);
        ahb_sequence(2);
        if (result_error[0] || result_aborted[0] || result_error[1] || result_data[1] != 32'h3131_3131)
            fail($sformatf("tone-map write and read in the first cycle after fabric reset: %0b %0b, read %08h",
                           result_error[0], result_error[1], result_data[1]));
        read_tone_word(1, 30, word);
        if (word != 64'h3030_3030_3030_3030 && word != 64'h3030_3030_0303_0303)
            fail($sformatf("tone map word interrupted by fabric reset reads %016h", word));
        read_tone_word(1, 0, word);
        if (word != 64'hAAAA_5555_AAAA_5555)
            fail($sformatf("fabric reset in mid map write changed slot 1 word 0 to %016h", word));
        read_tone_word(0, 0, word);
        if (word != tone_before)
            fail($sformatf("fabric reset in mid map write changed slot 0 word 0 from %016h to %016h", tone_before,
                           word));
        check_fabric_reset_values("in mid map write");

        // in the middle of an apply of the configuration that the core already holds
        wait_accepted(mark + 450);
        write_ok(ADDR_CFG_TRACK, applied_track);
        write_ok(ADDR_CFG_START, applied_start);
        write_ok(ADDR_COMMAND, 32'h1);
        #(0.001 * real'(random_below(25000)));
        hresetn <= 1'b0;
        wait_hclk(2);
        ahb_release_fabric = 1'b1;
        requests[0] = request(1'b1, ADDR_CFG_TRACK, applied_track);
        requests[1] = request(1'b0, ADDR_CFG_TRACK, '0);
        ahb_sequence(2);
        if (result_error[0] || result_aborted[0] || result_error[1] || result_data[1][8:0] != applied_track[8:0])
            fail($sformatf("CFG_TRACK write and read in the first cycle after fabric reset: %0b %0b, read %08h",
                           result_error[0], result_error[1], result_data[1]));
        expect_read(ADDR_CFG_START, 32'h0100_2000, 32'hFFFF_FFFF, "CFG_START after fabric reset in mid apply");
        read_status(value);
        if (value[STATUS_APPLY_PENDING])
            fail("APPLY_PENDING set after fabric reset");
        wait_drain();
        check_discards("fabric reset");
    endtask

    task automatic test_tone_map();
        logic [63:0] word;
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] written[int];
        bit error;
        int number;
        watchdog_limit = 30000;
        bring_up("tone_write");
        for (int slot = 2; slot < 4; slot++)
            write_tone_word(slot, 7 * slot, 64'(slot) * 64'h0101_0101_0101_0101);

        // the first symbol, slowed so that the accesses below fall inside it
        fft_gap_percent = 75;
        push_symbols(0, 1);
        wait_zero(1);
        read_status(status);
        if (!status[STATUS_SLOT_VALID] || status[7:6] != 2'd0)
            fail($sformatf("STATUS reads %08h during the first symbol, expected slot 0 valid", status));

        // the active slot refuses writes
        for (int attempt = 0; attempt < 3; attempt++) begin
            logic [63:0] previous;
            int half;
            number = attempt == 0 ? 5 : attempt == 1 ? 239 : 0;
            half = attempt % 2;
            read_tone_word(0, number, previous);
            bus_write(tone_address(0, number, half), ~previous[32 * half +: 32], error);
            if (!error)
                fail($sformatf("write to the active slot, word %0d half %0d, ended with OKAY", number, half));
            read_tone_word(0, number, word);
            if (word != previous)
                fail($sformatf("active slot word %0d reads %016h after a refused write, %016h before", number, word,
                               previous));
        end

        // the other slots take writes
        for (int slot = 2; slot < 4; slot++) begin
            read_tone_word(slot, 7 * slot, word);
            if (word != 64'(slot) * 64'h0101_0101_0101_0101)
                fail($sformatf("slot %0d word %0d reads %016h before the write", slot, 7 * slot, word));
            write_tone_word(slot, 7 * slot, {32'(slot) * 32'h1234_5678, ~32'(slot)});
            read_tone_word(slot, 7 * slot, word);
            if (word != {32'(slot) * 32'h1234_5678, ~32'(slot)})
                fail($sformatf("inactive slot %0d word %0d reads %016h after the write", slot, 7 * slot, word));
        end
        write_tone_word(3, 239, 64'hFEDC_BA98_7654_3210);
        read_tone_word(3, 239, word);
        if (word != 64'hFEDC_BA98_7654_3210)
            fail($sformatf("slot 3 word 239 reads %016h", word));
        if (fft_queue.size() == 0)
            fail("the first symbol ended before the tone-map accesses, so they did not run during traffic");

        // the case's own writes between its symbols, then its second symbol on the unchanged slot-0 loading
        fft_gap_percent = 0;
        run_events(1);
        play_case(1, case_symbols - 1);
        for (int entry = case_symbol_event[0]; entry < case_symbol_event[1]; entry++)
            if (case_events[entry][71:68] == 4'h4 && !case_events[entry][64])
                written[int'(case_events[entry][47:32])] = case_events[entry][31:0];
        if (written.num() == 0)
            fail("case tone_write writes no inactive slot");
        foreach (written[address]) begin
            read_ok(16'(address), value);
            if (value != written[address])
                fail($sformatf("tone map %04h reads %08h after the case's write of %08h", address, value,
                               written[address]));
        end
        wait_drain();
        check_snr(0);
    endtask

    // tone-map write to slot 0 word 0 with the timer unlocked, so every symbol is in slot 0
    task automatic slot_write(input logic [31:0] value, input bit refused, input string what);
        logic [31:0] status;
        logic [31:0] previous;
        bit error;
        read_ok(tone_address(0, 0, 0), previous);
        read_status(status);
        bus_write(tone_address(0, 0, 0), value, error);
        if (error != refused)
            fail($sformatf("%s: tone-map write to slot 0 with STATUS %08h ended with %s", what, status,
                           error ? "ERROR" : "OKAY"));
        if (status[STATUS_SLOT_VALID] != refused || status[7:6] != 2'd0)
            fail($sformatf("%s: STATUS reads %08h", what, status));
        expect_read(tone_address(0, 0, 0), refused ? previous : value, 32'hFFFF_FFFF, what);
    endtask

    // an unloaded carrier gives a word of zeros
    function automatic bit unloaded_words();
        if (unchecked_words.size() != 3)
            return 1'b0;
        foreach (unchecked_words[line])
            if (unchecked_words[line] != 144'h0)
                return 1'b0;
        return 1'b1;
    endfunction

    // three carriers that read the word, checked against the model while carriers 0 to 3 are loaded
    task automatic slot_symbol(input bit loaded, input bit last);
        unchecked_words.delete();
        push_probe(0, loaded);
        if (last)
            push_junk(CARRIERS - 1, 1);
        wait_drain();
        if (!loaded && !unloaded_words())
            fail("the symbol after a tone-map write that unloads carrier 0 did not use it");
    endtask

    // Each symbol is the first three carriers of the case, ended where the test needs it by a carrier of
    // index 1919, which the discard rule drops.
    task automatic test_slot_release();
        logic [31:0] loaded;
        int zeros;
        watchdog_limit = 30000;
        bring_up("start");
        read_ok(tone_address(0, 0, 0), loaded);
        if (loaded[3:0] == 4'd0 || loaded[7:4] == 4'd0)
            fail("case start must load both streams of carrier 0");

        // refused while the symbol is in progress, written once its index 1919 is taken
        slot_symbol(1'b1, 1'b0);
        slot_write(32'h0, 1'b1, "after index 0");
        push_junk(CARRIERS - 1, 1);
        wait_drain();
        slot_write(32'h0, 1'b0, "between symbols");
        slot_symbol(1'b0, 1'b1);

        // after 5,000 idle cycles
        wait_cycles(5000);
        slot_write(loaded, 1'b0, "after 5000 idle cycles");
        slot_symbol(1'b1, 1'b0);

        // a restart that holds the next index 0 frees the slot while it initializes the lane maps
        write_ok(ADDR_COMMAND, 32'h2);
        wait_hclk(16);
        zeros = zero_count;
        unchecked_words.delete();
        push_probe(0, 1'b0);
        while (!fft_offered)
            @(posedge clk);
        wait_cycles(100);
        slot_write(32'h0, 1'b0, "while a restart holds the index 0");
        if (zero_count != zeros)
            fail("the index 0 was taken before the write, so the write did not meet the restart");
        wait_drain();
        if (!unloaded_words())
            fail("the index 0 held by the restart did not use the tone-map word written meanwhile");
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "RESTART");

        // after the restart and one more symbol
        push_junk(CARRIERS - 1, 1);
        wait_drain();
        slot_write(loaded, 1'b0, "after a restart and one more symbol");
        slot_symbol(1'b1, 1'b1);
        check_discards("slot_release");
    endtask

    // apply the case's first setting during its last symbol, then restart the maps before the next index 0
    longint restart_cycle;

    task automatic restart_after_last_symbol(input logic [31:0] track, input logic [31:0] start);
        logic [31:0] status;
        wait_zero(pushed_zero);
        apply_values(track, start, "apply ahead of a restart");
        wait_accepted(accepted_count + 16);
        write_ok(ADDR_COMMAND, 32'h2);
        read_status(status);
        if (!status[STATUS_RESTART_PENDING])
            fail("RESTART_PENDING not set after RESTART");
        if (fft_queue.size() == 0)
            fail("the symbol ended before RESTART was written, so the restart did not happen during traffic");
        wait_fed();
        restart_cycle = last_accept_cycle;
        first_accept_cycle = -1;
    endtask

    task automatic check_restart();
        while (first_accept_cycle < 0)
            @(posedge clk);
        if (first_accept_cycle - restart_cycle < 480)
            fail($sformatf("index 0 after RESTART taken %0d cycles after the carrier before, within the 480-cycle map start",
                           first_accept_cycle - restart_cycle));
        wait_status(STATUS_RESTART_PENDING, 1'b0, 2000, "RESTART");
    endtask

    task automatic test_config();
        logic [31:0] first_track;
        logic [31:0] new_track;
        logic [31:0] new_start;
        int found;
        watchdog_limit = 50000;
        bring_up("apply");
        fft_gap_percent = 40;

        // the case applies one new setting ahead of its second symbol
        found = 0;
        for (int entry = case_symbol_event[0]; entry < case_symbol_event[1]; entry++)
            if (case_events[entry][71:68] == 4'h1) begin
                new_track = case_events[entry][31:0];
                new_start = case_events[entry][63:32];
                found++;
            end
        first_track = applied_track;
        if (found != 1 || case_symbols != 3 || events_between(1, 2) || new_track == first_track)
            fail("case apply must change CFG_TRACK once, ahead of the second of three symbols");

        // apply completed just ahead of the index 0 that must use it
        push_symbols(0, 1);
        wait_fed();
        apply_values(new_track, new_start, "apply just before a symbol");
        push_symbols(1, 2);
        restart_after_last_symbol(first_track, new_start);

        // apply right after the index 0 of the symbol before, which keeps the old setting
        write_ok(ADDR_CFG_TRACK, new_track);
        push_symbols(0, 1);
        check_restart();
        wait_zero(pushed_zero);
        apply("apply just after a symbol start");
        applied_track = new_track;
        push_symbols(1, 2);
        restart_after_last_symbol(first_track, new_start);

        // apply inside the symbol before, then a write that must wait and must not reach the core
        push_symbols(0, 1);
        check_restart();
        wait_accepted(accepted_count + 40);
        write_ok(ADDR_CFG_TRACK, new_track);
        requests[0] = request(1'b1, ADDR_COMMAND, 32'h1);
        requests[1] = request(1'b1, ADDR_CFG_TRACK, new_track ^ 32'h0000_0177);
        requests[2] = request(1'b0, ADDR_STATUS, '0);
        ahb_sequence(3);
        if (result_error[0] || result_error[1])
            fail("APPLY or the configuration write after it ended with ERROR");
        if (result_waits[1] == 0)
            fail("configuration write right after APPLY had no wait state");
        if (result_data[2][STATUS_APPLY_PENDING])
            fail("APPLY_PENDING still set after the held write completed");
        if (fft_queue.size() == 0)
            fail("the symbol ended before the apply, so the apply was not inside it");
        expect_read(ADDR_CFG_TRACK, new_track ^ 32'h177, 32'h177, "CFG_TRACK after the held write");
        applied_track = new_track;
        push_symbols(1, 2);

        // start values from the CFG_START applied last, used at a restart
        load_case("start");
        if (case_symbols != 2 || events_between(0, 1) || case_config[1] == new_start)
            fail("case start must have two symbols and a CFG_START of its own");
        restart_after_last_symbol(case_config[0], case_config[1]);
        push_symbols(0, case_symbols);
        check_restart();
        wait_drain();
        check_snr(0);
        check_discards("config");
    endtask

    // zero-crossing input
    longint zc_cross[32];
    int     zc_count;

    task automatic zc_drive();
        int bounce[4];
        bounce = '{12, 9, 6, 4};
        for (int crossing = 0; crossing < zc_count; crossing++) begin
            // comparator chatter ahead of each edge, every pulse shorter than the 16-cycle filter
            for (int step = 0; step < 4; step++) begin
                wait_until_cycle(zc_cross[crossing] - longint'(bounce[step]));
                #(0.43 * clk_period);
                zc_in = ~zc_in;
            end
            wait_until_cycle(zc_cross[crossing]);
            #(0.43 * clk_period);
            zc_in = ~zc_in;

            // a lone glitch in mid half period
            if (crossing + 1 < zc_count) begin
                wait_until_cycle((zc_cross[crossing] + zc_cross[crossing + 1]) / 2);
                #(0.61 * clk_period);
                zc_in = ~zc_in;
                wait_cycles(3 + random_below(8));
                zc_in = ~zc_in;
            end
        end
    endtask

    initial begin
        wait (zc_count != 0);
        zc_drive();
    end

    // three carriers of the first symbol, a partial group that leaves the maps alone
    task automatic zc_probe(input longint start, input bit locked, input int slot, input string what);
        carrier_t carrier;
        logic [31:0] status;
        wait_until_cycle(start);
        for (int line = 0; line < 3; line++) begin
            carrier = case_carrier(line, 0);
            carrier.check_word = 1'b0;
            pushed_zero += int'(carrier.index == 11'd0);
            fft_queue.push_back(carrier);
        end
        wait_zero(pushed_zero);
        read_status(status);
        if (status[STATUS_ZC_LOCKED] != locked || !status[STATUS_SLOT_VALID] || int'(status[7:6]) != slot)
            fail($sformatf("%s: STATUS reads %08h, expected lock %0b and slot %0d", what, status, locked, slot));
    endtask

    task automatic zc_lock(input longint when, input bit locked, input string what);
        logic [31:0] status;
        wait_until_cycle(when);
        read_status(status);
        if (status[STATUS_ZC_LOCKED] != locked)
            fail($sformatf("%s: ZC_LOCKED is %0b", what, status[STATUS_ZC_LOCKED]));
    endtask

    task automatic zc_period(input int ticks, input string what);
        logic [31:0] value;
        read_ok(ADDR_ZC_PERIOD, value);
        if (int'(value[19:0]) < ticks - 1 || int'(value[19:0]) > ticks + 1)
            fail($sformatf("%s: ZC_PERIOD reads %0d, expected %0d", what, value[19:0], ticks));
    endtask

    // a cycle in the middle of a slot of the half period that starts at crossing, for a measured period in ticks
    function automatic longint slot_cycle(input int crossing, input int period, input int slot);
        return zc_cross[crossing] + longint'(2 * ((2 * slot + 1) * period / 8) + 24);
    endfunction

    task automatic test_zero_crossing();
        int half[$];
        logic [31:0] status;
        watchdog_limit = 80000;

        // slot 1 of the tone map only, for the case's second symbol
        bring_up("base", 4'b0010);
        if (case_symbols != 2 || case_symbol_slot[1] != 1)
            fail("case base must have its second symbol in slot 1");

        // a tick every two cycles, a 16-cycle filter, and 1000 ticks of half period standing for 50 Hz
        write_ok(ADDR_CFG_ZC, 32'h0000_4001);
        write_ok(ADDR_CFG_ZC_MIN, 32'd720);
        write_ok(ADDR_CFG_ZC_MAX, 32'd1200);
        apply("zero-crossing settings");

        // 50 Hz six times, 65 Hz twice, 45 Hz twice, one out of range, 50 Hz four times, then a missing edge
        half = '{2000, 2000, 2000, 2000, 2000, 2000, 1538, 1538, 2222, 2222, 1200, 2000, 2000, 2000, 2000};
        zc_cross[0] = cycle + 3000;
        foreach (half[position])
            zc_cross[position + 1] = zc_cross[position] + longint'(half[position]);
        zc_count = half.size() + 1;

        // not locked on the way in, whatever the slot would be
        zc_probe(zc_cross[2] + 1500, 1'b0, 0, "before lock");
        zc_lock(zc_cross[3] + 200, 1'b0, "after three good half periods");
        zc_lock(zc_cross[4] + 200, 1'b1, "after four good half periods");

        // slots at 50 Hz
        zc_probe(slot_cycle(4, 1000, 0), 1'b1, 0, "50 Hz slot 0");
        zc_period(1000, "50 Hz");
        zc_probe(slot_cycle(4, 1000, 2), 1'b1, 2, "50 Hz slot 2");
        zc_probe(slot_cycle(5, 1000, 1), 1'b1, 1, "50 Hz slot 1");
        zc_probe(slot_cycle(5, 1000, 3), 1'b1, 3, "50 Hz slot 3");

        // 65 Hz
        zc_probe(slot_cycle(7, 769, 1), 1'b1, 1, "65 Hz slot 1");
        zc_period(769, "65 Hz");
        zc_probe(slot_cycle(7, 769, 3), 1'b1, 3, "65 Hz slot 3");

        // 45 Hz after 65 Hz: past the measured period the slot stays at 3
        zc_probe(slot_cycle(8, 769, 1), 1'b1, 1, "45 Hz half period measured at 65 Hz, slot 1");
        zc_probe(zc_cross[8] + 2000, 1'b1, 3, "45 Hz half period measured at 65 Hz, slot limited to 3");
        zc_probe(slot_cycle(9, 1111, 0), 1'b1, 0, "45 Hz slot 0");
        zc_period(1111, "45 Hz");
        zc_probe(slot_cycle(9, 1111, 2), 1'b1, 2, "45 Hz slot 2");

        // a half period out of range loses lock, four good ones lock again
        zc_lock(zc_cross[11] + 200, 1'b0, "after a 600-tick half period");
        zc_period(600, "600-tick half period");
        zc_probe(slot_cycle(11, 1000, 2), 1'b0, 0, "after a half period out of range");
        zc_lock(zc_cross[14] + 200, 1'b0, "relock after three good half periods");
        zc_lock(zc_cross[15] + 200, 1'b1, "relock after four good half periods");

        // the case's slot-1 symbol, checked against the model
        wait_until_cycle(slot_cycle(15, 1000, 1));
        push_symbols(1, 1);
        wait_zero(pushed_zero);
        read_status(status);
        if (!status[STATUS_ZC_LOCKED] || !status[STATUS_SLOT_VALID] || status[7:6] != 2'd1)
            fail($sformatf("STATUS reads %08h during the slot-1 symbol of case base", status));

        // a missing edge loses lock once CFG_ZC_MAX ticks have passed
        zc_lock(zc_cross[15] + 2200, 1'b1, "1100 ticks after the last edge");
        zc_lock(zc_cross[15] + 2700, 1'b0, "1350 ticks after the last edge");
        wait_fed();
        zc_probe(zc_cross[15] + 5000, 1'b0, 0, "after a missing edge");
        wait_drain();
        check_snr(480);
    endtask

    task automatic test_ahb();
        logic [31:0] value;
        logic [63:0] word;
        logic [31:0] patterns[4];
        logic [15:0] registers[5];
        logic [31:0] masks[5];
        logic [31:0] resets[5];
        logic [15:0] unmapped[12];
        int slowest;
        int fastest_first;
        int slowest_first;
        watchdog_limit = 40000;
        load_case("base");
        wait_hclk(3);
        @(posedge hclk);
        hresetn <= 1'b1;
        wait_hclk(2);

        // reset values, with the core still in reset
        registers = '{ADDR_CFG_TRACK, ADDR_CFG_START, ADDR_CFG_ZC, ADDR_CFG_ZC_MIN, ADDR_CFG_ZC_MAX};
        masks     = '{32'h0000_0177, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h000F_FFFF, 32'h000F_FFFF};
        resets    = '{32'h0000_0022, 32'h0100_2000, 32'h0000_43FF, 32'd843, 32'd1278};
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
        for (int entry = 0; entry < 5; entry++)
            expect_read(registers[entry], resets[entry], masks[entry], "reset value");
        read_status(value);
        if (value[7:0] != 8'h04)
            fail($sformatf("STATUS reads %08h in core reset, expected CORE_RESET alone", value));

        // read and write
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        for (int entry = 0; entry < 5; entry++)
            for (int pattern = 0; pattern < 4; pattern++) begin
                write_ok(registers[entry], patterns[pattern]);
                expect_read(registers[entry], patterns[pattern], masks[entry], "RW register");
            end
        write_config();
        release_core_reset();
        wait_status(STATUS_RUNNING, 1'b1, 4000, "bring-up");
        read_status(value);
        if (value[7:0] != 8'h08)
            fail($sformatf("STATUS reads %08h after bring-up, expected RUNNING alone", value));
        expect_read(ADDR_DISCARDS, 32'h0, 32'hFFFF, "DISCARDS");

        // write then read in back-to-back transfers
        requests[0] = request(1'b1, ADDR_CFG_ZC_MIN, 32'h000A_BCDE);
        requests[1] = request(1'b0, ADDR_CFG_ZC_MIN, '0);
        requests[2] = request(1'b1, ADDR_CFG_ZC_MIN, case_config[3]);
        requests[3] = request(1'b0, ADDR_CFG_ZC_MIN, '0);
        ahb_sequence(4);
        if (result_data[1][19:0] != 20'hA_BCDE || result_data[3][19:0] != case_config[3][19:0])
            fail($sformatf("pipelined write and read of CFG_ZC_MIN return %08h and %08h", result_data[1],
                           result_data[3]));

        // IDLE and BUSY get a zero-wait OKAY
        requests[0] = request(1'b0, ADDR_ID, '0);
        requests[1] = request(1'b0, ADDR_STATUS, '0, 3'd2, TRANS_IDLE);
        requests[2] = request(1'b0, ADDR_CFG_TRACK, '0, 3'd2, TRANS_BUSY);
        requests[3] = request(1'b1, 16'h0014, '0, 3'd2, TRANS_IDLE);
        requests[4] = request(1'b0, ADDR_ID, '0);
        ahb_sequence(5);
        for (int slot = 1; slot < 4; slot++)
            if (result_error[slot] || result_waits[slot] != 0)
                fail($sformatf("IDLE or BUSY transfer %0d: ERROR %0b after %0d wait states", slot,
                               result_error[slot], result_waits[slot]));
        if (result_data[4] != ID_VALUE)
            fail("ID read after IDLE and BUSY transfers is wrong");

        // a burst is taken beat by beat
        requests[0] = request(1'b1, ADDR_CFG_TRACK, case_config[0], 3'd2, TRANS_NONSEQ, 3'd3);
        requests[1] = request(1'b1, ADDR_CFG_START, case_config[1], 3'd2, TRANS_SEQ, 3'd3);
        requests[2] = request(1'b1, ADDR_CFG_ZC, case_config[2], 3'd2, TRANS_SEQ, 3'd3);
        requests[3] = request(1'b1, ADDR_CFG_ZC_MIN, case_config[3], 3'd2, TRANS_SEQ, 3'd3);
        requests[4] = request(1'b0, ADDR_CFG_TRACK, '0, 3'd2, TRANS_NONSEQ, 3'd3);
        requests[5] = request(1'b0, ADDR_CFG_START, '0, 3'd2, TRANS_SEQ, 3'd3);
        requests[6] = request(1'b0, ADDR_CFG_ZC, '0, 3'd2, TRANS_SEQ, 3'd3);
        requests[7] = request(1'b0, ADDR_CFG_ZC_MIN, '0, 3'd2, TRANS_SEQ, 3'd3);
        ahb_sequence(8);
        for (int beat = 0; beat < 4; beat++)
            if (result_error[beat] || result_error[beat + 4] ||
                (result_data[beat + 4] & masks[beat]) != (requests[beat].wdata & masks[beat]))
                fail($sformatf("burst beat %0d to %04h: read %08h", beat, requests[beat].addr, result_data[beat + 4]));

        // tone map halves and the ends of its window
        write_tone_word(2, 5, 64'h5555_6666_7777_8888);
        write_tone_word(0, 0, 64'h0123_4567_89AB_CDEF);
        write_tone_word(3, 239, 64'hFEDC_BA98_7654_3210);
        write_ok(tone_address(0, 0, 1), 32'h0F0F_0F0F);
        read_tone_word(0, 0, word);
        if (word != 64'h0F0F_0F0F_89AB_CDEF)
            fail($sformatf("tone map slot 0 word 0 reads %016h after a write of its high half", word));
        read_tone_word(3, 239, word);
        if (word != 64'hFEDC_BA98_7654_3210)
            fail($sformatf("tone map slot 3 word 239 reads %016h", word));
        read_ok(ADDR_SNR_MAP, value);
        read_ok(16'h4EFC, value);

        // errors
        expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
        expect_error(1'b0, ADDR_ID, 3'd1, "halfword read");
        expect_error(1'b1, ADDR_CFG_TRACK, 3'd0, "byte write");
        expect_error(1'b1, ADDR_CFG_ZC, 3'd1, "halfword write");
        expect_error(1'b1, ADDR_CFG_START, 3'd3, "doubleword write");
        expect_error(1'b1, tone_address(2, 5, 0), 3'd1, "halfword tone-map write");
        expect_error(1'b0, 16'h0022, 3'd2, "unaligned read");
        expect_error(1'b1, 16'h2002, 3'd2, "unaligned tone-map write");
        unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0034, 16'h0100, 16'h1000, 16'h1FFC, 16'h3E00, 16'h3FFC,
                     16'h4F00, 16'h8000, 16'hFFFC};
        foreach (unmapped[entry]) begin
            expect_error(1'b0, unmapped[entry], 3'd2, "read of an unmapped address");
            expect_error(1'b1, unmapped[entry], 3'd2, "write to an unmapped address");
        end
        expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
        expect_error(1'b1, ADDR_STATUS, 3'd2, "write to STATUS");
        expect_error(1'b1, ADDR_DISCARDS, 3'd2, "write to DISCARDS");
        expect_error(1'b1, ADDR_ZC_PERIOD, 3'd2, "write to ZC_PERIOD");
        expect_error(1'b1, ADDR_SNR_MAP, 3'd2, "write to the SNR map");
        expect_error(1'b1, 16'h4EFC, 3'd2, "write to the SNR map");

        // nothing that ended with ERROR changed anything
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after errors");
        expect_read(ADDR_CFG_TRACK, case_config[0], masks[0], "CFG_TRACK after errors");
        expect_read(ADDR_CFG_START, case_config[1], masks[1], "CFG_START after errors");
        expect_read(ADDR_CFG_ZC, case_config[2], masks[2], "CFG_ZC after errors");
        read_tone_word(2, 5, word);
        if (word != 64'h5555_6666_7777_8888)
            fail($sformatf("halfword write changed tone map slot 2 word 5 to %016h", word));
        read_tone_word(0, 0, word);
        if (word != 64'h0F0F_0F0F_89AB_CDEF)
            fail($sformatf("unaligned write changed tone map slot 0 word 0 to %016h", word));

        // apply completes and COMMAND reads 0
        apply("APPLY");
        expect_read(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after APPLY");

        // settled tone-map writes, the slowest of them the reference below
        slowest = 0;
        for (int trial = 0; trial < 12; trial++) begin
            requests[0] = request(1'b1, tone_address(1, 200 + trial, 0), 32'h5E77_0000 + 32'(trial));
            ahb_sequence(1);
            if (result_error[0] || result_aborted[0])
                fail($sformatf("tone-map write %0d with the map handshake settled ended with ERROR", trial));
            if (result_waits[0] > slowest)
                slowest = result_waits[0];
        end

        // a tone-map write as the first transfer after each fabric reset
        // Its request can leave at the seventh hclk edge after hresetn rises (two synchronizer edges, four
        // with req held low, and the edge that raises it) instead of the edge after its address phase, so
        // it may take 5 wait states more than a settled write and not 6.
        fastest_first = 1000;
        slowest_first = 0;
        for (int trial = 0; trial < 12; trial++) begin
            assert_fabric_reset();
            wait_hclk(3 + trial % 5);
            ahb_release_fabric = 1'b1;
            requests[0] = request(1'b1, tone_address(1, 220 + trial, 1), 32'hF125_0000 + 32'(trial));
            ahb_sequence(1);
            if (result_error[0] || result_aborted[0] || result_waits[0] > slowest + 5)
                fail($sformatf("tone-map write as the first transfer after fabric reset %0d: ERROR %0b after %0d wait states, settled writes take at most %0d",
                               trial, result_error[0], result_waits[0], slowest));
            fastest_first = result_waits[0] < fastest_first ? result_waits[0] : fastest_first;
            slowest_first = result_waits[0] > slowest_first ? result_waits[0] : slowest_first;
            wait_hclk(random_below(7));
        end
        for (int trial = 0; trial < 12; trial++) begin
            read_ok(tone_address(1, 220 + trial, 1), value);
            if (value != 32'hF125_0000 + 32'(trial))
                fail($sformatf("tone map slot 1 word %0d reads %08h after its write as the first transfer", 220 + trial,
                               value));
        end
        $display("tone-map write after fabric reset: %0d to %0d wait states, settled at most %0d", fastest_first,
                 slowest_first, slowest);
    endtask

    // the first three carriers of a symbol, a partial group that leaves the lane maps alone
    task automatic push_probe(input int symbol, input bit check);
        carrier_t carrier;
        for (int line = case_symbol_line[symbol]; line < case_symbol_line[symbol] + 3; line++) begin
            carrier = case_carrier(line, symbol);
            carrier.check_word = check;
            fft_queue.push_back(carrier);
        end
        pushed_zero++;
    endtask

    // the same carriers after a map start with START_GAIN = 0, a zero channel that gives LLRs of 0
    task automatic push_zero_probe(input int symbol);
        carrier_t carrier;
        for (int line = case_symbol_line[symbol]; line < case_symbol_line[symbol] + 3; line++) begin
            carrier = case_carrier(line, symbol);
            carrier.word = '0;
            carrier.bit_mask = '0;
            fft_queue.push_back(carrier);
        end
        pushed_zero++;
    endtask

    // RESTART and an index 0 on offer, order free: exactly one of the two probes waits out the map start
    task automatic restart_race(input int delay, inout int held_first, inout int held_second);
        bit error;
        zero_waits.delete();
        fft_hold_until = cycle + delay;
        push_probe(0, 1'b1);
        bus_write(ADDR_COMMAND, 32'h2, error);
        if (error)
            fail("RESTART ended with ERROR");

        // the second index 0 comes once the request is across, so it meets the restart if the first did not
        wait_hclk(16);
        push_probe(0, 1'b1);
        wait_zero(pushed_zero);
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "RESTART racing an index 0");
        if (zero_waits.size() != 2)
            fail($sformatf("restart race at %0d cycles: %0d index 0 taken, expected 2", delay, zero_waits.size()));
        else if ((zero_waits[0] >= 480) == (zero_waits[1] >= 480))
            fail($sformatf("restart race at %0d cycles: the two index 0 waited %0d and %0d cycles, expected one restart",
                           delay, zero_waits[0], zero_waits[1]));
        else if (zero_waits[0] >= 480)
            held_first++;
        else
            held_second++;
        wait_drain();
    endtask

    // tone-map write and the index 0 that starts a symbol in the written slot
    task automatic tone_race(input int delay, input logic [31:0] loaded, inout int written, inout int refused);
        carrier_t probe[3];
        logic [31:0] value;
        string response;
        bit error;
        bit wrong;
        wait_drain();
        assert_core_reset();
        wait_cycles(20);
        release_core_reset();
        wait_status(STATUS_RUNNING, 1'b1, 4000, "core reset ahead of a tone-map race");

        // no index 0 since the reset, so slot 0 is not active yet
        write_ok(tone_address(0, 0, 0), loaded);
        for (int line = 0; line < 3; line++)
            probe[line] = case_carrier(case_symbol_line[0] + line, 0);
        unchecked_words.delete();
        fft_hold_until = cycle + delay;
        push_probe(0, 1'b0);
        bus_write(tone_address(0, 0, 0), 32'h0, error);
        wait_drain();
        read_ok(tone_address(0, 0, 0), value);

        // an unloaded carrier gives a word of zeros
        response = "OKAY";
        if (error)
            response = "ERROR";
        wrong = unchecked_words.size() != 3;
        for (int line = 0; line < 3 && !wrong; line++)
            wrong = unchecked_words[line] != (error ? probe[line].word : 144'h0);
        if (wrong)
            fail($sformatf("index 0 offered %0d cycles after a tone-map write that ended with %s: the symbol did not use the word that this leaves",
                           delay, response));
        if (value != (error ? loaded : 32'h0))
            fail($sformatf("index 0 offered %0d cycles after a tone-map write that ended with %s: the word reads %08h",
                           delay, response, value));
        if (error)
            refused++;
        else
            written++;
    endtask

    task automatic test_conflicts();
        logic [31:0] status;
        logic [31:0] first_track;
        logic [31:0] new_track;
        logic [31:0] new_start;
        logic [31:0] loaded;
        longint single;
        longint joined;
        int held_first;
        int held_second;
        int written;
        int refused;
        int found;
        watchdog_limit = 50000;
        bring_up("start");
        if (case_symbols != 2 || events_between(0, 1))
            fail("case start must have two symbols with nothing between them");

        // restart racing an index 0, offered at several points around the request
        held_first = 0;
        held_second = 0;
        for (int delay = 0; delay < 26; delay += 2)
            restart_race(delay, held_first, held_second);
        $display("restart racing an index 0: held %0d times, taken ahead of the restart %0d times", held_first,
                 held_second);

        // a second RESTART while the first is pending runs no second restart
        fft_gap_percent = 50;
        push_symbols(0, case_symbols);
        wait_zero(pushed_zero);
        wait_accepted(accepted_count + 16);
        requests[0] = request(1'b1, ADDR_COMMAND, 32'h2);
        requests[1] = request(1'b1, ADDR_COMMAND, 32'h2);
        requests[2] = request(1'b0, ADDR_STATUS, '0);
        ahb_sequence(3);
        if (result_error[0] || result_error[1] || !result_data[2][STATUS_RESTART_PENDING])
            fail($sformatf("two RESTART writes: ERROR %0b %0b, STATUS %08h", result_error[0], result_error[1],
                           result_data[2]));
        if (fft_queue.size() < 16)
            fail("the symbol ended before the second RESTART, so it did not meet a pending restart");
        wait_fed();
        zero_waits.delete();
        push_symbols(0, case_symbols);
        wait_zero(pushed_zero);
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "second RESTART");
        if (zero_waits.size() != 2 || zero_waits[0] < 480 || zero_waits[1] >= 480)
            fail($sformatf("after two RESTART writes the index 0 of the two symbols waited %0d and %0d cycles",
                           zero_waits[0], zero_waits[1]));

        // APPLY and RESTART in one write, the restart with the new start values, first a zero channel and
        // then the case's own
        load_case("apply");
        wait_accepted(accepted_count + 16);
        write_ok(ADDR_CFG_TRACK, case_config[0]);
        write_ok(ADDR_CFG_START, 32'h0100_0000);
        write_ok(ADDR_COMMAND, 32'h3);
        read_status(status);
        if (!status[STATUS_RESTART_PENDING])
            fail("RESTART_PENDING not set after APPLY and RESTART");
        if (fft_queue.size() < 16)
            fail("the symbol ended before APPLY and RESTART, so the restart did not wait for its index 0");
        wait_fed();
        zero_waits.delete();
        push_zero_probe(0);
        wait_zero(pushed_zero);
        if (zero_waits.size() != 1 || zero_waits[0] < 480)
            fail("the index 0 after APPLY and RESTART was not held for the restart");
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "APPLY and RESTART");
        wait_drain();
        fft_gap_percent = 0;
        write_ok(ADDR_CFG_START, case_config[1]);
        write_ok(ADDR_COMMAND, 32'h3);
        applied_track = case_config[0];
        applied_start = case_config[1];
        wait_hclk(16);
        fft_gap_percent = 50;
        push_symbols(0, 1);
        wait_zero(pushed_zero);
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "APPLY and RESTART back to the case's start values");

        // APPLY while APPLY_PENDING is set, against one apply with a write behind it
        found = 0;
        for (int entry = case_symbol_event[0]; entry < case_symbol_event[1]; entry++)
            if (case_events[entry][71:68] == 4'h1) begin
                new_track = case_events[entry][31:0];
                new_start = case_events[entry][63:32];
                found++;
            end
        first_track = applied_track;
        if (found != 1 || case_symbols != 3 || events_between(1, 2) || new_track == first_track ||
            new_start != applied_start)
            fail("case apply must change CFG_TRACK alone, once, ahead of the second of three symbols");
        wait_accepted(accepted_count + 16);
        requests[0] = request(1'b1, ADDR_COMMAND, 32'h1);
        requests[1] = request(1'b1, ADDR_CFG_START, applied_start);
        ahb_sequence(2);
        single = result_cycle[1] - result_cycle[0];
        if (result_error[0] || result_error[1] || result_waits[1] == 0)
            fail($sformatf("APPLY and a write behind it: ERROR %0b %0b, %0d wait states", result_error[0],
                           result_error[1], result_waits[1]));

        // the held write is a zero channel, which the restart below would show had any copy taken it
        write_ok(ADDR_CFG_TRACK, new_track);
        requests[0] = request(1'b1, ADDR_COMMAND, 32'h1);
        requests[1] = request(1'b1, ADDR_COMMAND, 32'h1);
        requests[2] = request(1'b1, ADDR_CFG_START, 32'h0100_0000);
        requests[3] = request(1'b0, ADDR_STATUS, '0);
        ahb_sequence(4);
        joined = result_cycle[2] - result_cycle[0];
        $display("configuration write held behind one APPLY for %0d cycles, behind two for %0d", single, joined);
        if (result_error[0] || result_error[1] || result_error[2] || result_waits[2] == 0)
            fail($sformatf("two APPLY writes and a write behind them: ERROR %0b %0b %0b, %0d wait states",
                           result_error[0], result_error[1], result_error[2], result_waits[2]));
        if (result_data[3][STATUS_APPLY_PENDING])
            fail("APPLY_PENDING set again after the held write");

        // a second copy would take a whole handshake more
        if (joined > single + 8)
            fail($sformatf("write behind two APPLY writes held %0d cycles, %0d behind one", joined, single));
        if (fft_queue.size() < 16)
            fail("the symbol ended before the applies, so they were not inside it");
        expect_read(ADDR_CFG_START, 32'h0100_0000, 32'hFFFF_FFFF, "CFG_START after the write held behind two APPLY");
        applied_track = new_track;
        push_symbols(1, 2);
        wait_fed();
        write_ok(ADDR_COMMAND, 32'h2);
        wait_hclk(16);
        push_probe(0, 1'b1);
        wait_zero(pushed_zero);
        wait_status(STATUS_RESTART_PENDING, 1'b0, 3000, "RESTART after the joined APPLY");
        wait_drain();
        fft_gap_percent = 0;

        // tone-map write and the acceptance of an index 0 that makes its slot active
        load_case("start");
        write_config();
        read_ok(tone_address(0, 0, 0), loaded);
        if (loaded[3:0] == 4'd0 || loaded[7:4] == 4'd0)
            fail("case start must load both streams of carrier 0");
        written = 0;
        refused = 0;
        for (int delay = 0; delay < 48; delay += 4)
            tone_race(delay, loaded, written, refused);
        $display("tone-map write racing an index 0: %0d written, %0d refused", written, refused);
        fft_hold_until = 0;
        check_discards("conflicts");
    endtask

    // both resets, then a write of START_GAIN = 0 among the first transfers after hresetn rises. A zero
    // channel gives LLRs of 0, so the probe words tell whether the write entered the core's copy.
    task automatic release_both(input bit core_first, input int idles, input int hold, input carrier_t probe[3],
                                inout int copied);
        carrier_t carrier;
        string order;
        bit pending;
        bit in_copy;
        bit reset_words;
        int mark;
        order = "together";
        if (core_first)
            order = "rst_n first";
        assert_fabric_reset();
        assert_core_reset();
        wait_cycles(20);
        if (core_first) begin
            release_core_reset();
            push_junk(7, 1);
            mark = accepted_count;
            repeat (hold) begin
                @(posedge clk);
                if (fft_ready)
                    fail("fft_ready high while hresetn is held after rst_n");
            end
            if (accepted_count != mark)
                fail("carrier taken while hresetn is held after rst_n");
        end else begin
            ahb_release_core = 1'b1;
        end
        ahb_release_fabric = 1'b1;
        for (int slot = 0; slot < idles; slot++)
            requests[slot] = request(1'b0, ADDR_ID, '0, 3'd2, TRANS_IDLE);
        requests[idles] = request(1'b1, ADDR_CFG_START, 32'h0100_0000);
        requests[idles + 1] = request(1'b0, ADDR_STATUS, '0);
        requests[idles + 2] = request(1'b0, ADDR_CFG_START, '0);
        ahb_sequence(idles + 3);
        pending = result_data[idles + 1][STATUS_APPLY_PENDING];
        if (result_error[idles] || result_aborted[idles] || result_error[idles + 2] ||
            result_data[idles + 2] != 32'h0100_0000)
            fail($sformatf("CFG_START write after both resets: ERROR %0b, reads %08h", result_error[idles],
                           result_data[idles + 2]));
        wait_status(STATUS_RUNNING, 1'b1, 4000, "both resets");

        unchecked_words.delete();
        for (int line = 0; line < 3; line++) begin
            carrier = probe[line];
            carrier.check_word = 1'b0;
            fft_queue.push_back(carrier);
        end
        pushed_zero++;
        wait_drain();
        check_core_restart({"both resets, ", order});
        in_copy = unchecked_words.size() == 3;
        reset_words = unchecked_words.size() == 3;
        for (int line = 0; line < unchecked_words.size(); line++) begin
            in_copy &= unchecked_words[line] == 144'h0;
            reset_words &= unchecked_words[line] == probe[line].word;
        end

        // a write left out of the copy must have waited for it, so APPLY_PENDING is clear behind it
        if (!in_copy && !reset_words)
            fail($sformatf("%s, write in hclk cycle %0d: the probe words match neither start values", order, idles + 1));
        else if (reset_words && pending)
            fail($sformatf("%s, write in hclk cycle %0d: %0d wait states, APPLY_PENDING set behind it, and not in the copy",
                           order, idles + 1, result_waits[idles]));
        copied += int'(in_copy);
    endtask

    task automatic test_resets_both();
        carrier_t probe[3];
        logic [63:0] tone_before;
        logic [63:0] word;
        logic [15:0] address;
        logic [31:0] expected;
        string name;
        int copied;
        int trials;
        watchdog_limit = 30000;
        bring_up("apply");
        if (case_config[1] != 32'h0100_2000 || case_config[0] != 32'h0000_0022)
            fail("case apply must use the reset configuration");
        for (int line = 0; line < 3; line++)
            probe[line] = case_carrier(line, 0);
        if (probe[0].word == 144'h0)
            fail("the probe gives LLRs of 0 from the reset start values");
        read_tone_word(0, 1, tone_before);

        // in mid-traffic, then rst_n released first or both together, the write at several points
        fft_gap_percent = 30;
        push_symbols(0, 1);
        wait_accepted(accepted_count + 100);
        fft_gap_percent = 0;
        copied = 0;
        trials = 0;
        for (int idles = 0; idles < 6; idles++) begin
            release_both(1'b1, idles, 300 + 200 * idles, probe, copied);
            release_both(1'b0, idles, 0, probe, copied);
            trials += 2;
        end
        $display("START_GAIN write after both resets: in the copy %0d of %0d times", copied, trials);
        read_tone_word(0, 1, word);
        if (word != tone_before)
            fail($sformatf("tone map slot 0 word 1 reads %016h after both resets, %016h before", word, tone_before));

        // STATUS window after a fabric reset alone, with the core running and a discard counted
        write_ok(ADDR_CFG_START, case_config[1]);
        write_ok(ADDR_COMMAND, 32'h3);
        wait_hclk(16);
        push_junk(9, 2);
        push_symbols(0, 1);
        wait_drain();
        for (int idles = 0; idles < 5; idles++)
            for (int register_number = 0; register_number < 2; register_number++) begin
                address = ADDR_DISCARDS;
                name = "DISCARDS";
                if (register_number == 0) begin
                    address = ADDR_STATUS;
                    name = "STATUS";
                end
                assert_fabric_reset();
                wait_hclk(3);
                ahb_release_fabric = 1'b1;
                for (int slot = 0; slot < idles; slot++)
                    requests[slot] = request(1'b0, ADDR_ID, '0, 3'd2, TRANS_IDLE);
                requests[idles] = request(1'b0, address, '0);
                ahb_sequence(idles + 1);

                // the address phase is in hclk cycle idles + 1 after hresetn rises
                if (register_number == 0)
                    expected = idles < 3 ? 32'h04 : 32'h28;
                else
                    expected = idles < 3 ? 32'h0 : 32'(discards_expected);
                if (result_error[idles] || result_data[idles][15:0] != expected[15:0])
                    fail($sformatf("%s read in hclk cycle %0d after the fabric reset reads %08h, expected %08h", name,
                                   idles + 1, result_data[idles], expected));
            end
        if (discards_expected == 0)
            fail("no carrier was dropped, so DISCARDS does not tell the window");
        check_discards("resets_both");
    endtask

    // channel values learned past the format's limit, then detected with H[1][0] stored as (-16384, -16384)
    task automatic test_channel_limit();
        watchdog_limit = 20000;
        bring_up("channel_limit");
        if (case_track[0][2:0] != 3'd0 || case_track[case_symbols - 1] != 32'h0000_0022)
            fail("case channel_limit must learn at MU_H = 0 and end at the reset CFG_TRACK");
        play_case(0, case_symbols);
        wait_drain();

        // the last groups report their SNR entries well after their words
        wait_cycles(400);
        check_snr(0);
        check_discards("channel_limit");
    endtask

    // partial and full groups of lane 0 back to back, started at four phases of the lane
    task automatic test_partial_groups();
        int rounds;
        watchdog_limit = 30000;
        bring_up("partial_groups");
        rounds = (case_symbols - 1) / 4;
        if (rounds == 0 || case_symbols != 4 * rounds + 1 || events_between(0, case_symbols - 1))
            fail("case partial_groups must have rounds of four symbols and one more symbol, with no event between");

        // each round waits out the last map write and starts eight cycles later on a 256-cycle grid
        for (int round = 0; round < rounds; round++) begin
            wait_drain();
            fft_hold_until = ((cycle + 200) / 256 + 1) * 256 + 8 * round;
            push_symbols(4 * round, 4);
        end
        wait_drain();
        push_symbols(4 * rounds, 1);
        wait_drain();
        wait_cycles(400);
        check_snr(0);
    endtask

    // symbols of two groups per lane with all map writes done, each a cycle later on a 256-cycle grid
    task automatic test_latency();
        int longest;
        watchdog_limit = 30000;
        bring_up("latency");
        if (events_between(0, case_symbols - 1))
            fail("case latency must have no event between its symbols");
        longest = 0;
        for (int symbol = 0; symbol < case_symbols; symbol++) begin
            wait_drain();
            fft_hold_until = ((cycle + 200) / 256 + 1) * 256 + symbol;
            worst_latency = 0;
            push_symbols(symbol, 1);
            wait_drain();
            if (worst_latency > 44)
                fail($sformatf("symbol %0d, offered %0d cycles into the grid: a carrier took %0d cycles to its word",
                               symbol, symbol, worst_latency));
            longest = worst_latency > longest ? worst_latency : longest;
        end
        $display("latency: %0d symbols, longest %0d cycles from acceptance to word", case_symbols, longest);
        wait_cycles(400);
        check_snr(0);
    endtask

    initial begin
        rst_n = 1'b1;
        hresetn <= 1'b1;
        fft_valid <= 1'b0;
        fft_data <= '0;
        fft_index <= '0;
        llr_ready <= 1'b0;
        ahb_sel <= 1'b0;
        ahb_addr <= '0;
        ahb_trans <= TRANS_IDLE;
        ahb_write <= 1'b0;
        ahb_size <= 3'd2;
        ahb_burst <= 3'd0;
        ahb_prot <= 4'd3;
        ahb_wdata <= '0;
        zc_in = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        errors = 0;
        cycle = 0;
        watchdog_limit = 200000;
        fft_gap_percent = 0;
        fft_offered = 1'b0;
        llr_mode = 0;
        llr_stretch = 0;
        llr_level = 1'b1;
        llr_hold = 1'b0;
        fft_ready_last = 1'b0;
        zero_count = 0;
        pushed_zero = 0;
        junk_count = 0;
        accepted_count = 0;
        word_count = 0;
        skip_count = 0;
        short_count = 0;
        worst_accept = 0;
        worst_symbol = 0;
        worst_latency = 0;
        full_symbols = 0;
        mismatches = 0;
        bit_errors = 0;
        bits_checked = 0;
        quiet_cycles = 0;
        symbol_start = 0;
        last_accept_cycle = 0;
        test_number = 0;
        ahb_busy = 1'b0;
        ahb_start = 1'b0;
        ahb_done = 1'b0;
        ahb_active = 1'b0;
        ahb_in_data_phase = 1'b0;
        ahb_release_fabric = 1'b0;
        ahb_release_core = 1'b0;
        fft_hold_until = 0;
        offer_cycle = 0;
        zc_count = 0;

        random_state = 32'h1F2E_3D4C;
        begin
            int seed;
            if ($value$plusargs("seed=%d", seed))
                random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1F2E_3D4C;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";

        // a comma-separated list runs its tests one after the other
        test_list.delete();
        begin
            int first;
            first = 0;
            for (int position = 0; position <= test_name.len(); position++)
                if (position == test_name.len() || test_name[position] == ",") begin
                    test_list.push_back(test_name.substr(first, position - 1));
                    first = position + 1;
                end
        end

        // both resets asserted asynchronously from the start
        #1;
        hresetn <= 1'b0;
        assert_core_reset();
        start_next_test();
    end

    function automatic int test_number_of(input string name);
        case (name)
            "workload":      return 1;
            "stalls":        return 2;
            "qam4096":       return 3;
            "training":      return 4;
            "noise":         return 5;
            "discontinuity": return 6;
            "core_reset":    return 7;
            "fabric_reset":  return 8;
            "tone_map":      return 9;
            "config":        return 10;
            "zero_crossing": return 11;
            "ahb":           return 12;
            "conflicts":     return 13;
            "resets_both":   return 14;
            "acquisition":   return 15;
            "channel_limit": return 16;
            "partial_groups": return 17;
            "latency":       return 18;
            "snapshot_reset": return 31;
            "slot_release":  return 32;
            default:         return 0;
        endcase
    endfunction

    task automatic start_next_test();
        test_name = test_list.pop_front();
        test_start_cycle = cycle;
        test_number = test_number_of(test_name);
        if (test_number == 0) begin
            fail({"unknown test ", test_name});
            finish_run();
        end
    endtask

    // each run in a process of its own, which keeps every compiled function small
    task automatic end_run();
        if (fft_queue.size() != 0 || expect_queue.size() != 0)
            fail($sformatf("%0d carriers and %0d words left at the end", fft_queue.size(), expect_queue.size()));
        $display("test=%s: %0d carriers accepted, %0d words checked, %0d cycles", test_name, accepted_count,
                 word_count, cycle - test_start_cycle);
        if (test_list.size() == 0)
            finish_run();

        // the next test starts from both resets, as at power-up
        hresetn <= 1'b0;
        assert_core_reset();
        fft_gap_percent = 0;
        fft_hold_until = 0;
        llr_mode = 0;
        wait_hclk(2);
        start_next_test();
    endtask

    initial begin wait (test_number == 1);  test_workload();            end_run(); end
    initial begin wait (test_number == 2);  test_stalls();              end_run(); end
    initial begin wait (test_number == 3);  test_qam4096();             end_run(); end
    initial begin wait (test_number == 4);  test_training();            end_run(); end
    initial begin wait (test_number == 5);  test_noise();               end_run(); end
    initial begin wait (test_number == 6);  test_discontinuity();       end_run(); end
    initial begin wait (test_number == 7);  test_core_reset();          end_run(); end
    initial begin wait (test_number == 8);  test_fabric_reset();        end_run(); end
    initial begin wait (test_number == 9);  test_tone_map();            end_run(); end
    initial begin wait (test_number == 10); test_config();              end_run(); end
    initial begin wait (test_number == 11); test_zero_crossing();       end_run(); end
    initial begin wait (test_number == 12); test_ahb();                 end_run(); end
    initial begin wait (test_number == 13); test_conflicts();           end_run(); end
    initial begin wait (test_number == 14); test_resets_both();         end_run(); end
    initial begin wait (test_number == 15); test_acquisition();         end_run(); end
    initial begin wait (test_number == 16); test_channel_limit();       end_run(); end
    initial begin wait (test_number == 17); test_partial_groups();      end_run(); end
    initial begin wait (test_number == 18); test_latency();             end_run(); end
    initial begin wait (test_number == 31); test_snapshot_reset();      end_run(); end
    initial begin wait (test_number == 32); test_slot_release();        end_run(); end

endmodule
