// ====================================================================
// ring_node.v
// Ring packet node and configuration register file
// ====================================================================

module ring_node (
    input  wire         clk,
    input  wire         rst,
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [15:0]  ring_out_data,
    output wire         cfg_req,
    output reg  [111:0] cfg_data,
    input  wire         cfg_ack_async,
    input  wire         stat_req_async,
    input  wire [20:0]  stat_data,
    output wire         stat_ack,
    input  wire         core_up_async,
    output reg          seen_down
);

    localparam [15:0] BLOCK_ID       = 16'h60A5;

    localparam [7:0]  ADDR_ID        = 8'h00;
    localparam [7:0]  ADDR_STATUS    = 8'h01;
    localparam [7:0]  ADDR_QUAL      = 8'h02;
    localparam [7:0]  ADDR_TRACK     = 8'h03;
    localparam [7:0]  ADDR_PEAK      = 8'h04;
    localparam [4:0]  PAGE_THRESH    = 5'b00010;

    localparam [3:0]  OP_READ        = 4'd0;
    localparam [3:0]  OP_WRITE       = 4'd1;
    localparam [3:0]  OP_ARM         = 4'd2;
    localparam [3:0]  OP_STOP        = 4'd3;

    localparam [3:0]  STATUS_DONE    = 4'd0;
    localparam [3:0]  STATUS_REFUSED = 4'd1;
    localparam [3:0]  STATUS_BAD     = 4'd2;

    localparam [1:0]  CMD_LOAD       = 2'd0;
    localparam [1:0]  CMD_ARM        = 2'd1;
    localparam [1:0]  CMD_STOP       = 2'd2;

    localparam [2:0]  QUAL_RESET     = 3'd3;
    localparam [15:0] TRACK_RESET    = 16'h0100;
    localparam [12:0] THRESH_RESET   = 13'h0200;

    integer h;

    // ----------------------------------------------------------------
    // Core ready
    // ----------------------------------------------------------------

    wire core_up_seen;

    sync_bit u_core_up_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (core_up_async),
        .sync_out (core_up_seen)
    );

    wire core_ready = core_up_seen & ~seen_down;
    wire core_rise  = core_up_seen & seen_down;

    // Set by reset, so that the first sight of core_up after a ring
    // reset counts as a rise and reloads the core.
    always @(posedge clk) begin
        if (rst) begin
            seen_down <= 1'b1;
        end else begin
            seen_down <= ~core_up_seen;
        end
    end

    reg reload_wait;
    reg reload_busy;

    wire reload_flight = reload_wait | reload_busy;
    wire core_blocked  = ~core_ready | reload_flight;

    // ----------------------------------------------------------------
    // Packet decode
    // ----------------------------------------------------------------

    reg       data_next;
    reg       read_hit;
    reg       write_hit;
    reg [7:0] addr_q;

    wire       header_in  = ring_in_valid & ~data_next;
    wire       data_in    = ring_in_valid & data_next;

    wire       in_resp    = ring_in_data[15];
    wire [2:0] in_hop     = ring_in_data[14:12];
    wire [3:0] in_op      = ring_in_data[11:8];
    wire [7:0] in_addr    = ring_in_data[7:0];

    wire       execute    = ~in_resp & (in_hop == 3'd0);
    wire       is_command = (in_op == OP_ARM) | (in_op == OP_STOP);

    // Header address class
    wire in_thresh = (in_addr[7:3] == PAGE_THRESH) & (in_addr[2:0] != 3'd7);
    wire in_config = (in_addr == ADDR_QUAL) | (in_addr == ADDR_TRACK) | in_thresh;
    wire in_known  = (in_addr == ADDR_ID) | (in_addr == ADDR_STATUS) | (in_addr == ADDR_PEAK) | in_config;

    // Response status
    reg [3:0] status;

    always @(*) begin
        case (in_op)
            OP_READ: begin
                if (in_known) begin
                    status = STATUS_DONE;
                end else begin
                    status = STATUS_BAD;
                end
            end
            OP_WRITE: begin
                if (!in_config) begin
                    status = STATUS_BAD;
                end else if (core_blocked) begin
                    status = STATUS_REFUSED;
                end else begin
                    status = STATUS_DONE;
                end
            end
            OP_ARM, OP_STOP: begin
                if (core_blocked) begin
                    status = STATUS_REFUSED;
                end else begin
                    status = STATUS_DONE;
                end
            end
            default: begin
                status = STATUS_BAD;
            end
        endcase
    end

    // Responses count hop down as well, wrapping from 0 to 7
    wire [2:0]  hop_next     = in_hop - 3'd1;
    wire [15:0] header_pass  = in_resp ? ring_in_data : {1'b0, hop_next, in_op, in_addr};
    wire [15:0] header_reply = {1'b1, 3'd0, status, in_addr};
    wire [15:0] header_out   = execute ? header_reply : header_pass;

    // Commands are taken at the header, writes at the data word
    wire       command_take = header_in & execute & is_command & ~core_blocked;
    wire [1:0] command_code = (in_op == OP_ARM) ? CMD_ARM : CMD_STOP;
    wire       write_take   = data_in & write_hit;

    always @(posedge clk) begin
        if (rst) begin
            data_next <= 1'b0;
        end else if (ring_in_valid) begin
            data_next <= ~data_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_hit  <= 1'b0;
            write_hit <= 1'b0;
            addr_q    <= 8'h00;
        end else if (header_in) begin
            read_hit  <= execute & (in_op == OP_READ);
            write_hit <= execute & (in_op == OP_WRITE) & (status == STATUS_DONE);
            addr_q    <= in_addr;
        end
    end

    // ----------------------------------------------------------------
    // Register file
    // ----------------------------------------------------------------

    reg [2:0]  qual_q;
    reg [15:0] track_q;
    reg [90:0] thresh_q;
    reg [6:0]  core_status;
    reg [12:0] core_peak;
    reg        refused_q;

    // Threshold select, one bit for each hypothesis
    wire [6:0] thresh_line = 7'b1 << addr_q[2:0];
    wire [6:0] thresh_hit  = (addr_q[7:3] == PAGE_THRESH) ? thresh_line : 7'b0;

    always @(posedge clk) begin
        if (rst) begin
            qual_q   <= QUAL_RESET;
            track_q  <= TRACK_RESET;
            thresh_q <= {7{THRESH_RESET}};
        end else if (write_take) begin
            if (addr_q == ADDR_QUAL) begin
                qual_q <= ring_in_data[2:0];
            end
            if (addr_q == ADDR_TRACK) begin
                track_q <= ring_in_data;
            end
            for (h = 0; h < 7; h = h + 1) begin
                if (thresh_hit[h]) begin
                    thresh_q[13*h +: 13] <= ring_in_data[12:0];
                end
            end
        end
    end

    // Read data
    reg [15:0] read_value;

    always @(*) begin
        case (addr_q)
            ADDR_ID: begin
                read_value = BLOCK_ID;
            end
            ADDR_STATUS: begin
                read_value = {6'b0, refused_q, reload_flight, core_ready, core_status};
            end
            ADDR_QUAL: begin
                read_value = {13'b0, qual_q};
            end
            ADDR_TRACK: begin
                read_value = track_q;
            end
            ADDR_PEAK: begin
                read_value = {core_status[4:2], core_peak};
            end
            default: begin
                read_value = 16'h0000;
                for (h = 0; h < 7; h = h + 1) begin
                    if (thresh_hit[h]) begin
                        read_value = {3'b0, thresh_q[13*h +: 13]};
                    end
                end
            end
        endcase
    end

    // Refused since the last STATUS read: set by a refusal
    // (status 1) when its header arrives, cleared by the data word of a
    // STATUS read, which still returns it as 1. A refusal comes with a
    // header and a read's data word with a data word, so the two never
    // meet in one cycle.
    wire refuse_take = header_in & execute & (status == STATUS_REFUSED);
    wire status_read = data_in & read_hit & (addr_q == ADDR_STATUS);

    always @(posedge clk) begin
        if (rst) begin
            refused_q <= 1'b0;
        end else if (refuse_take) begin
            refused_q <= 1'b1;
        end else if (status_read) begin
            refused_q <= 1'b0;
        end
    end

    // ----------------------------------------------------------------
    // Ring output
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ring_out_data <= 16'h0000;
        end else if (header_in) begin
            ring_out_data <= header_out;
        end else if (data_in) begin
            ring_out_data <= read_hit ? read_value : ring_in_data;
        end
    end

    // ----------------------------------------------------------------
    // Configuration transfer
    // ----------------------------------------------------------------

    reg       cfg_dirty;
    reg [1:0] cfg_command;
    wire      cfg_start;
    wire      cfg_done;

    handshake_sender u_cfg_send (
        .clk       (clk),
        .rst       (rst),
        .pending   (cfg_dirty),
        .ack_async (cfg_ack_async),
        .req       (cfg_req),
        .start     (cfg_start),
        .done      (cfg_done)
    );

    // The ring reset leaves a stop waiting, which the reload carries
    always @(posedge clk) begin
        if (rst) begin
            cfg_command <= CMD_STOP;
        end else if (command_take) begin
            cfg_command <= command_code;
        end else if (cfg_start) begin
            cfg_command <= CMD_LOAD;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_dirty <= 1'b0;
        end else if (write_take | command_take | core_rise) begin
            cfg_dirty <= 1'b1;
        end else if (cfg_start) begin
            cfg_dirty <= 1'b0;
        end
    end

    // Not reset: the core may be sampling these bits when a ring reset
    // drops the request, so they change only as a transfer starts.
    always @(posedge clk) begin
        if (cfg_start) begin
            cfg_data <= {cfg_command, thresh_q, track_q, qual_q};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reload_wait <= 1'b0;
        end else if (core_rise) begin
            reload_wait <= 1'b1;
        end else if (cfg_start) begin
            reload_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reload_busy <= 1'b0;
        end else if (cfg_start) begin
            reload_busy <= reload_wait;
        end else if (cfg_done) begin
            reload_busy <= 1'b0;
        end
    end

    // ----------------------------------------------------------------
    // Status transfer
    // ----------------------------------------------------------------

    wire stat_take;

    handshake_receiver u_stat_receive (
        .clk       (clk),
        .rst       (rst),
        .req_async (stat_req_async),
        .ack       (stat_ack),
        .take      (stat_take)
    );

    // A ring reset alone leaves the core's request standing, with a
    // status captured before the reset. A request that the synchronizer
    // shows in its first valid cycle after the release is acknowledged
    // and dropped, and the next one loads.
    reg [2:0] settle_q;

    always @(posedge clk) begin
        if (rst) begin
            settle_q <= 3'b000;
        end else begin
            settle_q <= {settle_q[1:0], 1'b1};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            core_status <= 7'b0;
            core_peak   <= 13'b0;
        end else if (stat_take && settle_q[2]) begin
            core_status <= stat_data[7:1];
            core_peak   <= stat_data[20:8];
        end
    end

endmodule
