module eq_cdc (
    input  logic                     test_mode,
    input  logic                     scan_en,

    // fabric side
    input  logic                     hclk,
    input  logic                     hresetn,
    output logic                     fabric_rst_n,

    input  logic                     apply_start,
    output logic                     apply_ready,
    output logic                     apply_done,
    input  logic [94:0]              config_fabric,
    output logic                     config_request,

    input  logic                     restart_start,
    output logic                     restart_ready,
    output logic                     restart_done,

    input  logic                     map_start,
    input  logic                     map_abort,
    output logic                     map_ready,
    output logic                     map_done,
    input  logic                     map_sel_fabric,
    input  logic                     map_write_fabric,
    input  logic [9:0]               map_offset_fabric,
    input  logic                     map_half_fabric,
    input  logic [31:0]              map_wdata_fabric,
    output logic [31:0]              map_rdata_fabric,
    output logic                     map_err_fabric,

    input  logic                     snap_start,
    input  logic                     snap_abort,
    output logic                     snap_ready,
    output logic                     snap_done,
    output logic [39:0]              snap_fabric,

    output logic                     core_up_fabric,
    output logic                     core_configured_fabric,
    output logic                     core_running_fabric,

    // core side
    input  logic                     clk,
    input  logic                     rst_n,
    output logic                     core_rst_n,
    output logic                     lane_rst_n,

    output logic [94:0]              config_core,
    output logic                     config_copy,
    input  logic                     config_wanted,

    output logic                     restart_take,
    input  logic                     restart_finish,

    output logic                     map_req,
    output logic                     map_sel,
    output logic                     map_write,
    output logic [9:0]               map_offset,
    output logic                     map_half,
    output logic [31:0]              map_wdata,
    input  logic                     map_finish,
    input  logic [31:0]              map_rdata,
    input  logic                     map_err,

    input  logic [39:0]              snap_core,
    input  logic                     core_configured,
    input  logic                     core_running
);

    localparam int CORE_SETTLE_CYCLES   = 8;
    localparam int FABRIC_SETTLE_CYCLES = 4;

    // resets
    eq_reset_sync u_fabric_reset_sync (
        .clk         (hclk),
        .async_rst_n (hresetn),
        .test_mode   (test_mode),
        .sync_rst_n  (fabric_rst_n)
    );

    eq_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    // one more stage for the four lane partitions, bypassed in test mode like the synchronizer
    logic lane_reset_stage;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane_reset_stage <= 1'b0;
        end else begin
            lane_reset_stage <= 1'b1;
        end
    end

    assign lane_rst_n = test_mode ? rst_n : lane_reset_stage;

    // configuration apply
    logic        apply_req;
    logic        apply_ack;
    logic        held_config_clk;
    logic        shadow_config_clk;
    logic [94:0] held_config;

    cdc_handshake_tx #(
        .SETTLE_CYCLES (FABRIC_SETTLE_CYCLES)
    ) u_apply_tx (
        .clk       (hclk),
        .rst_n     (fabric_rst_n),
        .start     (apply_start),
        .abort     (1'b0),
        .ack_async (apply_ack),
        .req       (apply_req),
        .ready     (apply_ready),
        .done      (apply_done)
    );

    eq_clock_gate u_held_config_gate (
        .clk       (hclk),
        .enable    (apply_start),
        .scan_en   (scan_en),
        .gated_clk (held_config_clk)
    );

    // held data keeps no reset, so a fabric reset never changes what the core may still be copying
    always_ff @(posedge held_config_clk) begin
        held_config <= config_fabric;
    end

    cdc_handshake_rx #(
        .IGNORE_HELD_REQUEST (1'b0)
    ) u_apply_rx (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .req_async (apply_req),
        .finish    (1'b1),
        .take      (config_copy),
        .busy      (),
        .ack       (apply_ack),
        .live      ()
    );

    eq_clock_gate u_shadow_config_gate (
        .clk       (clk),
        .enable    (config_copy),
        .scan_en   (scan_en),
        .gated_clk (shadow_config_clk)
    );

    // shadow reset values equal the register reset values
    always_ff @(posedge shadow_config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_core <= {3'd2, 3'd2, 1'b0, 16'h2000, 16'h0100, 12'h3FF, 4'h4, 20'd843, 20'd1278};
        end else begin
            config_core <= held_config;
        end
    end

    // configuration request from the core
    logic                                    request_ack;
    logic                                    request_ack_core;
    logic                                    request_core;
    logic [$clog2(CORE_SETTLE_CYCLES+1)-1:0] request_settle_count;
    logic                                    request_settled;

    eq_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_request_ack_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .async_in (request_ack),
        .sync_out (request_ack_core)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_settle_count <= '0;
        end else if (!request_settled) begin
            request_settle_count <= request_settle_count + 1'b1;
        end
    end

    assign request_settled = (request_settle_count == CORE_SETTLE_CYCLES[$clog2(CORE_SETTLE_CYCLES+1)-1:0]);

    // the request is held until the copy arrives, so a fabric reset cannot lose it
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_core <= 1'b0;
        end else begin
            request_core <= config_wanted && (request_core || (request_settled && !request_ack_core));
        end
    end

    cdc_handshake_rx #(
        .IGNORE_HELD_REQUEST (1'b0)
    ) u_request_rx (
        .clk       (hclk),
        .rst_n     (fabric_rst_n),
        .req_async (request_core),
        .finish    (1'b1),
        .take      (config_request),
        .busy      (),
        .ack       (request_ack),
        .live      ()
    );

    // map restart
    logic restart_req;
    logic restart_ack;

    cdc_handshake_tx #(
        .SETTLE_CYCLES (FABRIC_SETTLE_CYCLES)
    ) u_restart_tx (
        .clk       (hclk),
        .rst_n     (fabric_rst_n),
        .start     (restart_start),
        .abort     (1'b0),
        .ack_async (restart_ack),
        .req       (restart_req),
        .ready     (restart_ready),
        .done      (restart_done)
    );

    cdc_handshake_rx #(
        .IGNORE_HELD_REQUEST (1'b0)
    ) u_restart_rx (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .req_async (restart_req),
        .finish    (restart_finish),
        .take      (restart_take),
        .busy      (),
        .ack       (restart_ack),
        .live      ()
    );

    // map access
    logic        map_req_async;
    logic        map_ack;
    logic        map_take;
    logic        map_live;
    logic        map_tx_done;
    logic        held_map_sel;
    logic        held_map_write;
    logic [9:0]  held_map_offset;
    logic        held_map_half;
    logic [31:0] held_map_wdata;
    logic [31:0] response_rdata;
    logic        response_err;

    cdc_handshake_tx #(
        .SETTLE_CYCLES (FABRIC_SETTLE_CYCLES)
    ) u_map_tx (
        .clk       (hclk),
        .rst_n     (fabric_rst_n),
        .start     (map_start),
        .abort     (map_abort),
        .ack_async (map_ack),
        .req       (map_req_async),
        .ready     (map_ready),
        .done      (map_tx_done)
    );

    always_ff @(posedge hclk) begin
        if (map_start) begin
            held_map_sel    <= map_sel_fabric;
            held_map_write  <= map_write_fabric;
            held_map_offset <= map_offset_fabric;
            held_map_half   <= map_half_fabric;
            held_map_wdata  <= map_wdata_fabric;
        end
    end

    cdc_handshake_rx #(
        .IGNORE_HELD_REQUEST (1'b1)
    ) u_map_rx (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .req_async (map_req_async),
        .finish    (map_finish),
        .take      (map_take),
        .busy      (map_req),
        .ack       (map_ack),
        .live      (map_live)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            map_sel   <= 1'b0;
            map_write <= 1'b0;
        end else if (map_take) begin
            map_sel   <= held_map_sel;
            map_write <= held_map_write;
        end
    end

    always_ff @(posedge clk) begin
        if (map_take) begin
            map_offset <= held_map_offset;
            map_half   <= held_map_half;
            map_wdata  <= held_map_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (map_finish && map_req) begin
            response_rdata <= map_rdata;
            response_err   <= map_err;
        end
    end

    // the response is copied when the acknowledge is through its synchronizer and reported a cycle later
    always_ff @(posedge hclk) begin
        if (map_tx_done) begin
            map_rdata_fabric <= response_rdata;
        end
    end

    always_ff @(posedge hclk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            map_err_fabric <= 1'b0;
            map_done       <= 1'b0;
        end else begin
            if (map_tx_done) begin
                map_err_fabric <= response_err;
            end
            map_done <= map_tx_done && !map_abort;
        end
    end

    // status snapshot
    logic        snap_req;
    logic        snap_ack;
    logic        snap_take;
    logic        snap_live;
    logic        snap_tx_done;
    logic [39:0] snap_held;

    cdc_handshake_tx #(
        .SETTLE_CYCLES (FABRIC_SETTLE_CYCLES)
    ) u_snap_tx (
        .clk       (hclk),
        .rst_n     (fabric_rst_n),
        .start     (snap_start),
        .abort     (snap_abort),
        .ack_async (snap_ack),
        .req       (snap_req),
        .ready     (snap_ready),
        .done      (snap_tx_done)
    );

    cdc_handshake_rx #(
        .IGNORE_HELD_REQUEST (1'b1)
    ) u_snap_rx (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .req_async (snap_req),
        .finish    (1'b1),
        .take      (snap_take),
        .busy      (),
        .ack       (snap_ack),
        .live      (snap_live)
    );

    always_ff @(posedge clk) begin
        if (snap_take) begin
            snap_held <= snap_core;
        end
    end

    always_ff @(posedge hclk) begin
        if (snap_tx_done) begin
            snap_fabric <= snap_held;
        end
    end

    always_ff @(posedge hclk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            snap_done <= 1'b0;
        end else begin
            snap_done <= snap_tx_done && !snap_abort;
        end
    end

    // core state seen by the fabric
    logic       core_up;
    logic [2:0] core_state_fabric;

    // core_up stays low while a map or snapshot request held across a core reset is outstanding, so the
    // fabric always sees that reset even when hclk samples none of its configured level
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= map_live && snap_live;
        end
    end

    eq_sync #(
        .WIDTH (3)
    ) u_core_state_sync (
        .clk      (hclk),
        .rst_n    (fabric_rst_n),
        .async_in ({core_running, core_configured, core_up}),
        .sync_out (core_state_fabric)
    );

    assign core_up_fabric         = core_state_fabric[0];
    assign core_configured_fabric = core_state_fabric[1];
    assign core_running_fabric    = core_state_fabric[2];

endmodule
