module eq_lane #(
    parameter int NUM_MULT = 10
) (
    input  logic         clk,
    input  logic         rst_n,

    // carrier input
    input  logic         car_valid,
    input  logic         car_first,
    input  logic         car_symbol,
    input  logic [47:0]  car_data,
    input  logic [6:0]   car_group,
    input  logic [1:0]   car_slot,
    input  logic [7:0]   car_order,
    input  logic         car_train,
    input  logic [3:0]   car_known,
    input  logic [2:0]   car_mu_h,
    input  logic [2:0]   car_mu_n,
    output logic         car_credit,

    // llr output
    output logic         llr_valid,
    input  logic         llr_ready,
    output logic [143:0] llr_data,

    // snr report
    output logic         snr_valid,
    output logic [8:0]   snr_addr,
    output logic [15:0]  snr_data,

    // map start values
    input  logic [15:0]  cfg_start_gain,
    input  logic [15:0]  cfg_start_noise,
    input  logic         init_start,
    output logic         init_busy,
    output logic         idle,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [2:0]   scan_in,
    output logic [2:0]   scan_out
);

    localparam int TAIL = lane_pkg::TAIL_MULT;
    localparam int HEAD = NUM_MULT - TAIL;
    localparam int OUT_DEPTH = (lane_pkg::slot_lifetime(HEAD) + lane_pkg::slot_length(HEAD) - 1)
                               / lane_pkg::slot_length(HEAD) + 1;

    // reset stage
    // Every register of the lane takes its reset from this stage and not from the pin, because
    // the top's budget leaves too little of the cycle to fan the pin out to all of them.
    // Test mode bypasses it like the synchronizers of the top.
    logic reset_stage;
    logic lane_rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    assign lane_rst_n = test_mode ? rst_n : reset_stage;

    // schedule
    logic [4:0]  tail_phase;
    logic [31:0] tail_at;

    lane_schedule u_schedule (
        .clk        (clk),
        .rst_n      (lane_rst_n),
        .tail_phase (tail_phase),
        .tail_at    (tail_at)
    );

    // input buffer
    logic        arrive_valid;
    logic        arrive_first;
    logic [8:0]  arrive_address;
    logic [2:0]  arrive_mu_h;
    logic [2:0]  arrive_mu_n;
    logic [3:0]  write_ptr;
    logic [3:0]  free_ptr;
    logic [7:0]  entry_first;
    logic [7:0]  entry_detected;
    logic [2:0]  group_index;
    logic [8:0]  group_address;
    logic [2:0]  group_mu_h;
    logic [2:0]  group_mu_n;
    logic [2:0]  detect_index;
    logic [47:0] detect_data;
    logic [7:0]  detect_order;
    logic [2:0]  track_index;
    logic [47:0] track_data;
    logic [7:0]  track_order;
    logic        track_train;
    logic [3:0]  track_known;
    logic [31:0] track_decision;
    logic        decision_write;
    logic [2:0]  decision_index;
    logic [31:0] decision_value;
    logic        track_free;
    logic [7:0]  skip_set;

    lane_input_buffer u_buffer (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .scan_en        (scan_en),
        .car_valid      (car_valid),
        .car_first      (car_first),
        .car_data       (car_data),
        .car_group      (car_group),
        .car_slot       (car_slot),
        .car_order      (car_order),
        .car_train      (car_train),
        .car_known      (car_known),
        .car_mu_h       (car_mu_h),
        .car_mu_n       (car_mu_n),
        .car_credit     (car_credit),
        .arrive_valid   (arrive_valid),
        .arrive_first   (arrive_first),
        .arrive_address (arrive_address),
        .arrive_mu_h    (arrive_mu_h),
        .arrive_mu_n    (arrive_mu_n),
        .write_ptr      (write_ptr),
        .free_ptr       (free_ptr),
        .entry_first    (entry_first),
        .entry_detected (entry_detected),
        .group_index    (group_index),
        .group_address  (group_address),
        .group_mu_h     (group_mu_h),
        .group_mu_n     (group_mu_n),
        .detect_index   (detect_index),
        .detect_data    (detect_data),
        .detect_order   (detect_order),
        .track_index    (track_index),
        .track_data     (track_data),
        .track_order    (track_order),
        .track_train    (track_train),
        .track_known    (track_known),
        .track_decision (track_decision),
        .decision_write (decision_write),
        .decision_index (decision_index),
        .decision_value (decision_value),
        .track_free     (track_free),
        .skip_set       (skip_set)
    );

    // maps
    logic         read_request;
    logic [8:0]   read_address;
    logic [127:0] read_channel;
    logic [63:0]  read_inverse;
    logic [63:0]  read_noise;
    logic         write_request;
    logic [8:0]   write_address;
    logic [127:0] write_channel;
    logic [63:0]  write_inverse;
    logic [63:0]  write_noise;
    logic         write_taken;

    lane_maps u_maps (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .scan_en       (scan_en),
        .read_request  (read_request),
        .read_address  (read_address),
        .read_channel  (read_channel),
        .read_inverse  (read_inverse),
        .read_noise    (read_noise),
        .write_request (write_request),
        .write_address (write_address),
        .write_channel (write_channel),
        .write_inverse (write_inverse),
        .write_noise   (write_noise),
        .write_taken   (write_taken)
    );

    // multiplier pool, the tail multipliers first
    logic [NUM_MULT-1:0][15:0] operand_a;
    logic [NUM_MULT-1:0][15:0] operand_b;
    logic [NUM_MULT-1:0][31:0] product;
    logic [TAIL-1:0][15:0]     track_a;
    logic [TAIL-1:0][15:0]     track_b;
    logic [TAIL-1:0][15:0]     invert_a;
    logic [TAIL-1:0][15:0]     invert_b;
    logic [HEAD-1:0][15:0]     head_a;
    logic [HEAD-1:0][15:0]     head_b;

    // the tracker and the inverter never issue on one multiplier in the same cycle
    assign operand_a = {head_a, track_a | invert_a};
    assign operand_b = {head_b, track_b | invert_b};

    lane_mult_pool #(
        .NUM_MULT (NUM_MULT)
    ) u_pool (
        .clk          (clk),
        .operand_a    (operand_a),
        .operand_b    (operand_b),
        .product      (product)
    );

    // detector
    logic [8:0]           candidate_address;
    logic                 hazard;
    logic                 demap_load;
    logic [31:0]          demap_weight;
    logic                 demap_valid;
    logic [3:0][31:0]     demap_product;
    logic [2:0]           demap_index;
    logic [7:0]           demap_order;
    logic [1:0][10:0]     demap_mantissa;
    logic                 llr_write;
    logic [143:0]         llr_word;
    logic [3:0]           output_count;
    logic [1:0][1:0]      context_state;
    logic [1:0][127:0]    context_channel;
    logic [1:0][31:0]     context_noise;
    logic [1:0][8:0]      context_address;
    logic [1:0][2:0]      context_mu_h;
    logic [1:0][2:0]      context_mu_n;
    logic [1:0][2:0]      context_base;
    logic [1:0]           context_release;
    logic                 track_context;
    logic                 detector_busy;

    lane_detector #(
        .NUM_MULT (NUM_MULT)
    ) u_detector (
        .clk               (clk),
        .rst_n             (lane_rst_n),
        .scan_en           (scan_en),
        .arrive_valid      (arrive_valid),
        .arrive_first      (arrive_first),
        .arrive_address    (arrive_address),
        .arrive_mu_h       (arrive_mu_h),
        .arrive_mu_n       (arrive_mu_n),
        .write_ptr         (write_ptr),
        .entry_first       (entry_first),
        .group_index       (group_index),
        .group_address     (group_address),
        .group_mu_h        (group_mu_h),
        .group_mu_n        (group_mu_n),
        .detect_index      (detect_index),
        .detect_data       (detect_data),
        .detect_order      (detect_order),
        .skip_set          (skip_set),
        .candidate_address (candidate_address),
        .hazard            (hazard),
        .init_busy         (init_busy),
        .read_request      (read_request),
        .read_address      (read_address),
        .read_channel      (read_channel),
        .read_inverse      (read_inverse),
        .read_noise        (read_noise),
        .operand_a         (head_a),
        .operand_b         (head_b),
        .product           (product[NUM_MULT-1:TAIL]),
        .demap_load        (demap_load),
        .demap_weight      (demap_weight),
        .demap_valid       (demap_valid),
        .demap_product     (demap_product),
        .demap_index       (demap_index),
        .demap_order       (demap_order),
        .demap_mantissa    (demap_mantissa),
        .llr_write         (llr_write),
        .output_count      (output_count),
        .context_state     (context_state),
        .context_channel   (context_channel),
        .context_noise     (context_noise),
        .context_address   (context_address),
        .context_mu_h      (context_mu_h),
        .context_mu_n      (context_mu_n),
        .context_base      (context_base),
        .context_release   (context_release),
        .track_context     (track_context),
        .busy              (detector_busy)
    );

    // demapper and LLR output
    lane_demapper u_demapper (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .scan_en        (scan_en),
        .group_load     (demap_load),
        .group_weight   (demap_weight),
        .mantissa       (demap_mantissa),
        .u_valid        (demap_valid),
        .u_product      (demap_product),
        .u_index        (demap_index),
        .u_order        (demap_order),
        .llr_write      (llr_write),
        .llr_word       (llr_word),
        .decision_write (decision_write),
        .decision_index (decision_index),
        .decision_value (decision_value)
    );

    lane_output #(
        .DEPTH (OUT_DEPTH)
    ) u_output (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .scan_en   (scan_en),
        .write     (llr_write),
        .word      (llr_word),
        .count     (output_count),
        .llr_valid (llr_valid),
        .llr_ready (llr_ready),
        .llr_data  (llr_data)
    );

    // tracker
    logic             handoff_valid;
    logic [127:0]     handoff_channel;
    logic [1:0][31:0] handoff_power;
    logic [31:0]      handoff_noise;
    logic [8:0]       handoff_address;
    logic [2:0]       handoff_mu_n;
    logic [8:0]       tracker_address;
    logic             tracker_held;
    logic             tracker_busy;

    lane_tracker u_tracker (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .scan_en         (scan_en),
        .tail_phase      (tail_phase),
        .track_context   (track_context),
        .context_state   (context_state),
        .context_channel (context_channel),
        .context_noise   (context_noise),
        .context_address (context_address),
        .context_mu_h    (context_mu_h),
        .context_mu_n    (context_mu_n),
        .context_base    (context_base),
        .context_release (context_release),
        .free_ptr        (free_ptr),
        .entry_detected  (entry_detected),
        .track_index     (track_index),
        .track_data      (track_data),
        .track_order     (track_order),
        .track_train     (track_train),
        .track_known     (track_known),
        .track_decision  (track_decision),
        .track_free      (track_free),
        .operand_a       (track_a),
        .operand_b       (track_b),
        .product_in      (product[TAIL-1:0]),
        .handoff_valid   (handoff_valid),
        .handoff_channel (handoff_channel),
        .handoff_power   (handoff_power),
        .handoff_noise   (handoff_noise),
        .handoff_address (handoff_address),
        .handoff_mu_n    (handoff_mu_n),
        .group_address   (tracker_address),
        .address_held    (tracker_held),
        .busy            (tracker_busy)
    );

    // inverter, map write and SNR report
    logic [2:0]      pending_valid;
    logic [2:0][8:0] pending_address;
    logic            inverter_busy;

    lane_inverter u_inverter (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .scan_en         (scan_en),
        .tail_phase      (tail_phase),
        .tail_at         (tail_at),
        .handoff_valid   (handoff_valid),
        .handoff_channel (handoff_channel),
        .handoff_power   (handoff_power),
        .handoff_noise   (handoff_noise),
        .handoff_address (handoff_address),
        .handoff_mu_n    (handoff_mu_n),
        .init_start      (init_start),
        .cfg_start_gain  (cfg_start_gain),
        .cfg_start_noise (cfg_start_noise),
        .init_busy       (init_busy),
        .operand_a       (invert_a),
        .operand_b       (invert_b),
        .product_in      (product[TAIL-1:0]),
        .write_request   (write_request),
        .write_address   (write_address),
        .write_channel   (write_channel),
        .write_inverse   (write_inverse),
        .write_noise     (write_noise),
        .write_taken     (write_taken),
        .snr_valid       (snr_valid),
        .snr_addr        (snr_addr),
        .snr_data        (snr_data),
        .pending_valid   (pending_valid),
        .pending_address (pending_address),
        .busy            (inverter_busy)
    );

    // A group waits for the map write of every earlier full group of the same address,
    // so that its read returns the written words.
    logic [5:0] holder_hit;

    for (genvar c = 0; c < 2; c++) begin : g_context_hit
        assign holder_hit[c] = context_state[c] == 2'd2 && context_address[c] == candidate_address;
    end
    assign holder_hit[2] = tracker_held && tracker_address == candidate_address;
    for (genvar i = 0; i < 3; i++) begin : g_pending_hit
        assign holder_hit[3 + i] = pending_valid[i] && pending_address[i] == candidate_address;
    end

    assign hazard = |holder_hit;

    // idle once no carrier waits for detection and no group waits for its map write
    logic contexts_settled;

    assign contexts_settled = context_state[0] != 2'd2 && context_state[0] != 2'd3
                              && context_state[1] != 2'd2 && context_state[1] != 2'd3;

    always_ff @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= !arrive_valid && !detector_busy && !tracker_busy && !inverter_busy && output_count == 4'd0
                    && contexts_settled;
        end
    end

    // scan chains are stitched by the flow
    assign scan_out = '0;

endmodule
