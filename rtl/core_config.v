// ====================================================================
// core_config.v
// Core copy of the configuration and status return
// ====================================================================

module core_config (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_req_async,
    input  wire [111:0] cfg_data,
    output wire         cfg_ack,
    output wire         stat_req,
    output wire [20:0]  stat_data,
    input  wire         stat_ack_async,
    output reg          core_up,
    input  wire         seen_down_async,
    input  wire [1:0]   state,
    input  wire [2:0]   winner,
    input  wire [1:0]   mode,
    input  wire [12:0]  peak,
    output wire [2:0]   qual,
    output reg  [15:0]  track,
    output reg  [90:0]  thresh,
    output wire         cmd_arm,
    output wire         cmd_stop,
    output reg          cfg_loaded
);

    localparam [1:0]  CMD_LOAD     = 2'd0;
    localparam [1:0]  CMD_ARM      = 2'd1;
    localparam [1:0]  CMD_STOP     = 2'd2;

    localparam [2:0]  QUAL_RESET   = 3'd3;
    localparam [15:0] TRACK_RESET  = 16'h0100;
    localparam [12:0] THRESH_RESET = 13'h0200;

    localparam [5:0]  STATUS_HOLD  = 6'd48;

    // ----------------------------------------------------------------
    // Core up
    // ----------------------------------------------------------------

    wire seen_down_seen;

    sync_bit u_seen_down_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (seen_down_async),
        .sync_out (seen_down_seen)
    );

    always @(posedge clk) begin
        if (rst) begin
            core_up <= 1'b0;
        end else if (seen_down_seen) begin
            core_up <= 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // Configuration transfer
    // ----------------------------------------------------------------

    wire cfg_take;

    handshake_receiver u_cfg_receive (
        .clk       (clk),
        .rst       (rst),
        .req_async (cfg_req_async),
        .ack       (cfg_ack),
        .take      (cfg_take)
    );

    // The crossing bus is captured as it stands and decoded afterwards
    reg [1:0] command_q;
    reg [2:0] qual_q;
    reg       taken_q;

    always @(posedge clk) begin
        if (rst) begin
            command_q <= CMD_LOAD;
            qual_q    <= QUAL_RESET;
            track     <= TRACK_RESET;
            thresh    <= {7{THRESH_RESET}};
        end else if (cfg_take) begin
            command_q <= cfg_data[111:110];
            qual_q    <= cfg_data[2:0];
            track     <= cfg_data[18:3];
            thresh    <= cfg_data[109:19];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            taken_q <= 1'b0;
        end else begin
            taken_q <= cfg_take;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_loaded <= 1'b0;
        end else if (cfg_take) begin
            cfg_loaded <= 1'b1;
        end
    end

    assign cmd_arm  = taken_q & (command_q == CMD_ARM);
    assign cmd_stop = taken_q & (command_q == CMD_STOP);

    // A qualification count of zero acts as one
    assign qual = (qual_q == 3'd0) ? 3'd1 : qual_q;

    // ----------------------------------------------------------------
    // Status transfer
    // ----------------------------------------------------------------

    // After a core reset the status request stays low for 48 core
    // cycles (three ring cycles with margin). The node may still hold the
    // request from before the reset in its synchronizer, and must have
    // seen it low before the held data changes.
    reg [5:0] hold_count;

    wire stat_enable = (hold_count == STATUS_HOLD);

    always @(posedge clk) begin
        if (rst) begin
            hold_count <= 6'd0;
        end else if (!stat_enable) begin
            hold_count <= hold_count + 6'd1;
        end
    end

    wire stat_start;

    handshake_sender u_stat_send (
        .clk       (clk),
        .rst       (rst),
        .pending   (stat_enable),
        .ack_async (stat_ack_async),
        .req       (stat_req),
        .start     (stat_start),
        .done      ()
    );

    // Not reset, so that a core reset leaves it unchanged under a capture.
    // The peak metric of the last selection travels with its winner and
    // mode in the same transfer.
    reg [19:0] status_q;

    always @(posedge clk) begin
        if (stat_start) begin
            status_q <= {peak, mode, winner, state};
        end
    end

    assign stat_data = {status_q, 1'b0};

endmodule
