module ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        rst_n,

    // ahb-lite slave
    input  logic        ahb_sel,
    input  logic [15:0] ahb_addr,
    input  logic        ahb_trans_active,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic        ahb_readyout,
    output logic [31:0] ahb_rdata,
    output logic        ahb_resp,

    // configuration registers
    output logic [2:0]  cfg_mu_h,
    output logic [2:0]  cfg_mu_n,
    output logic        cfg_train,
    output logic [15:0] cfg_start_gain,
    output logic [15:0] cfg_start_noise,
    output logic [11:0] cfg_prescale,
    output logic [3:0]  cfg_filter,
    output logic [19:0] cfg_zc_min,
    output logic [19:0] cfg_zc_max,

    // apply and restart
    output logic        apply_start,
    input  logic        apply_ready,
    input  logic        apply_done,
    input  logic        config_request,
    output logic        restart_start,
    input  logic        restart_ready,
    input  logic        restart_done,

    // map access
    output logic        map_start,
    output logic        map_abort,
    input  logic        map_ready,
    input  logic        map_done,
    output logic        map_sel,
    output logic        map_write,
    output logic [9:0]  map_offset,
    output logic        map_half,
    output logic [31:0] map_wdata,
    input  logic [31:0] map_rdata,
    input  logic        map_err,

    // status snapshot
    output logic        snap_start,
    output logic        snap_abort,
    input  logic        snap_ready,
    input  logic        snap_done,
    input  logic [39:0] snap_data,

    input  logic        core_up,
    input  logic        core_configured,
    input  logic        core_running
);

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
    localparam logic [31:0] ID_VALUE        = 32'h5345_0001;

    // a map access waits this many cycles for the core to come out of reset before it ends with ERROR
    localparam logic [3:0]  CORE_WAIT_CYCLES = 4'd8;

    typedef enum logic [1:0] {
        IDLE,
        MAP,
        SNAP,
        ERROR
    } state_t;

    state_t      state;
    logic        capture;
    logic        a_valid;
    logic [15:0] a_addr;
    logic        a_write;
    logic        a_size_ok;
    logic        finish;
    logic        error_start;
    logic [31:0] finish_rdata;

    // address phase, reset straight from hresetn so the first cycle after its release is taken
    assign capture = ahb_sel && ahb_ready && ahb_trans_active;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            a_valid      <= 1'b0;
            a_addr       <= '0;
            a_write      <= 1'b0;
            a_size_ok    <= 1'b0;
            ahb_readyout <= 1'b1;
            ahb_resp     <= 1'b0;
            ahb_rdata    <= '0;
        end else begin
            if (capture) begin
                a_valid   <= 1'b1;
                a_addr    <= ahb_addr;
                a_write   <= ahb_write;
                a_size_ok <= (ahb_size == 3'd2);
            end else if (finish) begin
                a_valid <= 1'b0;
            end

            if (capture) begin
                ahb_readyout <= 1'b0;
            end else if (finish) begin
                ahb_readyout <= 1'b1;
            end

            if (capture) begin
                ahb_resp <= 1'b0;
            end else if (error_start) begin
                ahb_resp <= 1'b1;
            end else if (ahb_readyout) begin
                ahb_resp <= 1'b0;
            end

            if (finish && !a_write) begin
                ahb_rdata <= finish_rdata;
            end
        end
    end

    // address decode
    logic       is_id;
    logic       is_command;
    logic       is_status;
    logic       is_discards;
    logic       is_zc_period;
    logic       is_cfg_track;
    logic       is_cfg_start;
    logic       is_cfg_zc;
    logic       is_cfg_zc_min;
    logic       is_cfg_zc_max;
    logic       is_tone;
    logic       is_snr;
    logic       is_config;
    logic       is_snapshot;
    logic       is_register;
    logic       read_only;
    logic       bad_access;

    assign is_id         = (a_addr == ADDR_ID);
    assign is_command    = (a_addr == ADDR_COMMAND);
    assign is_status     = (a_addr == ADDR_STATUS);
    assign is_discards   = (a_addr == ADDR_DISCARDS);
    assign is_zc_period  = (a_addr == ADDR_ZC_PERIOD);
    assign is_cfg_track  = (a_addr == ADDR_CFG_TRACK);
    assign is_cfg_start  = (a_addr == ADDR_CFG_START);
    assign is_cfg_zc     = (a_addr == ADDR_CFG_ZC);
    assign is_cfg_zc_min = (a_addr == ADDR_CFG_ZC_MIN);
    assign is_cfg_zc_max = (a_addr == ADDR_CFG_ZC_MAX);
    assign is_tone       = (a_addr[15:13] == 3'b001) && (a_addr[12:0] <= 13'h1DFC);
    assign is_snr        = (a_addr[15:12] == 4'h4) && (a_addr[11:0] <= 12'hEFC);

    assign is_config   = is_cfg_track || is_cfg_start || is_cfg_zc || is_cfg_zc_min || is_cfg_zc_max;
    assign is_snapshot = is_status || is_discards || is_zc_period;
    assign is_register = is_id || is_command || is_snapshot || is_config;
    assign read_only   = is_id || is_snapshot || is_snr;
    assign bad_access  = !a_size_ok || (a_addr[1:0] != 2'b00) || !(is_register || is_tone || is_snr) || (a_write && read_only);

    // map request fields, held by the crossing at map_start
    assign map_sel    = is_snr;
    assign map_write  = a_write;
    assign map_offset = is_snr ? {1'b0, a_addr[11:3]} : a_addr[12:3];
    assign map_half   = a_addr[2];
    assign map_wdata  = ahb_wdata;

    // register read data
    logic        apply_pending;
    logic        apply_launched;
    logic        restart_pending;
    logic        restart_launched;
    logic [39:0] snapshot;
    logic [31:0] status_value;
    logic [31:0] register_value;

    assign status_value = {24'd0, snapshot[3:2], snapshot[1], snapshot[0], core_running, !core_configured, restart_pending, apply_pending};

    always_comb begin
        register_value = '0;
        if (is_id) begin
            register_value = ID_VALUE;
        end
        if (is_status) begin
            register_value = status_value;
        end
        if (is_discards) begin
            register_value = {16'd0, snapshot[19:4]};
        end
        if (is_zc_period) begin
            register_value = {12'd0, snapshot[39:20]};
        end
        if (is_cfg_track) begin
            register_value = {23'd0, cfg_train, 1'b0, cfg_mu_n, 1'b0, cfg_mu_h};
        end
        if (is_cfg_start) begin
            register_value = {cfg_start_noise, cfg_start_gain};
        end
        if (is_cfg_zc) begin
            register_value = {16'd0, cfg_filter, cfg_prescale};
        end
        if (is_cfg_zc_min) begin
            register_value = {12'd0, cfg_zc_min};
        end
        if (is_cfg_zc_max) begin
            register_value = {12'd0, cfg_zc_max};
        end
    end

    // data phase, held off until the internal reset has ended
    logic       live;
    logic       new_access;
    logic       config_write;
    logic       command_write;
    logic       snapshot_read;
    logic       map_access;
    logic [3:0] core_wait;

    assign new_access    = live && (state == IDLE) && a_valid;
    assign config_write  = a_write && is_config;
    assign command_write = a_write && is_command;
    assign snapshot_read = !a_write && is_snapshot;
    assign map_access    = is_tone || is_snr;

    always_comb begin
        finish       = 1'b0;
        error_start  = 1'b0;
        finish_rdata = register_value;
        map_start    = 1'b0;
        map_abort    = 1'b0;
        snap_start   = 1'b0;
        snap_abort   = 1'b0;
        case (state)
            IDLE: begin
                if (new_access) begin
                    if (bad_access) begin
                        error_start = 1'b1;
                    end else if (map_access) begin
                        map_start = core_up && map_ready;
                        error_start = !core_up && (core_wait == CORE_WAIT_CYCLES);
                    end else if (snapshot_read) begin
                        snap_start = core_configured && core_up && snap_ready;
                        finish = !core_configured;
                    end else if (config_write) begin
                        finish = !apply_pending;
                    end else begin
                        finish = 1'b1;
                    end
                end
            end
            MAP: begin
                if (map_done) begin
                    finish = !map_err;
                    error_start = map_err;
                    finish_rdata = map_rdata;
                end else if (!core_up) begin
                    map_abort = 1'b1;
                    error_start = 1'b1;
                end
            end
            SNAP: begin
                if (snap_done) begin
                    finish = 1'b1;
                end else if (!core_configured || !core_up) begin
                    snap_abort = 1'b1;
                    finish = 1'b1;
                end
            end
            ERROR: begin
                finish = 1'b1;
            end
            default: begin
                finish = 1'b0;
            end
        endcase
    end

    // the snapshot fields read 0 whenever the core has not taken its configuration
    always_comb begin
        snapshot = '0;
        if (state == SNAP && snap_done && core_configured) begin
            snapshot = snap_data;
        end
    end

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            live      <= 1'b0;
            state     <= IDLE;
            core_wait <= '0;
        end else begin
            live <= 1'b1;
            if (error_start) begin
                state <= ERROR;
            end else if (finish) begin
                state <= IDLE;
            end else if (map_start) begin
                state <= MAP;
            end else if (snap_start) begin
                state <= SNAP;
            end

            if (new_access && map_access && !core_up) begin
                core_wait <= core_wait + 1'b1;
            end else begin
                core_wait <= '0;
            end
        end
    end

    // apply and restart requests
    logic apply_request;
    logic restart_request;

    assign apply_request   = (new_access && !bad_access && command_write && ahb_wdata[0]) || config_request;
    assign restart_request = new_access && !bad_access && command_write && ahb_wdata[1];
    assign apply_start     = apply_pending && !apply_launched && apply_ready;
    assign restart_start   = restart_pending && !restart_launched && restart_ready;

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            apply_pending    <= 1'b0;
            apply_launched   <= 1'b0;
            restart_pending  <= 1'b0;
            restart_launched <= 1'b0;
        end else begin
            apply_pending <= apply_request || (apply_pending && !apply_done);
            if (apply_start) begin
                apply_launched <= 1'b1;
            end else if (apply_done) begin
                apply_launched <= 1'b0;
            end

            restart_pending <= restart_request || (restart_pending && !restart_done);
            if (restart_start) begin
                restart_launched <= 1'b1;
            end else if (restart_done) begin
                restart_launched <= 1'b0;
            end
        end
    end

    // configuration registers
    logic config_update;

    assign config_update = new_access && !bad_access && config_write && !apply_pending;

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_mu_h        <= 3'd2;
            cfg_mu_n        <= 3'd2;
            cfg_train       <= 1'b0;
            cfg_start_gain  <= 16'h2000;
            cfg_start_noise <= 16'h0100;
            cfg_prescale    <= 12'h3FF;
            cfg_filter      <= 4'h4;
            cfg_zc_min      <= 20'd843;
            cfg_zc_max      <= 20'd1278;
        end else if (config_update) begin
            if (is_cfg_track) begin
                cfg_mu_h  <= ahb_wdata[2:0];
                cfg_mu_n  <= ahb_wdata[6:4];
                cfg_train <= ahb_wdata[8];
            end
            if (is_cfg_start) begin
                cfg_start_gain  <= ahb_wdata[15:0];
                cfg_start_noise <= ahb_wdata[31:16];
            end
            if (is_cfg_zc) begin
                cfg_prescale <= ahb_wdata[11:0];
                cfg_filter   <= ahb_wdata[15:12];
            end
            if (is_cfg_zc_min) begin
                cfg_zc_min <= ahb_wdata[19:0];
            end
            if (is_cfg_zc_max) begin
                cfg_zc_max <= ahb_wdata[19:0];
            end
        end
    end

endmodule
