// ====================================================================
// lag_memory.v
// One Golay period of a stream, read at lag N
// ====================================================================

module lag_memory #(
    parameter LOG2N    = 9,
    parameter CHANNELS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        commit,
    input  wire [17:0] tick,
    input  wire        in_valid,
    input  wire [79:0] in_data,
    output wire        pair_valid,
    output wire [79:0] cur_data,
    output wire [79:0] lag_data
);

    // ----------------------------------------------------------------
    // Lag geometry
    // ----------------------------------------------------------------

    // Sample n - N of lane l lies in the newer stored word (LAG_WORDS
    // back) for the upper lanes and in the word before it for the lowest
    // OLD_LANES lanes.
    localparam LAG_SAMPLES = 1 << LOG2N;
    localparam LAG_WORDS   = LAG_SAMPLES / 5;
    localparam OLD_LANES   = LAG_SAMPLES % 5;
    localparam NEW_LANES   = 5 - OLD_LANES;
    localparam OLD_BITS    = 16 * OLD_LANES;
    localparam NEW_BITS    = 16 * NEW_LANES;

    // A word in every cycle needs both halves side by side
    localparam DUAL = (LOG2N == 9);

    // Read entry minus write entry, modulo 128. S reads word t - 102 in the
    // cycle after it writes word t, so the entries are 25 apart around the
    // ring, against 26 for P and 50 for C.
    localparam READ_OFFSET = DUAL ? 128 - (LAG_WORDS + 1) : 128 - 2 * LAG_WORDS;

    // ----------------------------------------------------------------
    // Arrival pipeline
    // ----------------------------------------------------------------

    reg        valid_d1;
    reg        valid_d2;
    reg        valid_d3;
    reg [79:0] data_d1;
    reg [79:0] data_d2;
    reg [79:0] data_d3;

    always @(posedge clk) begin
        if (rst) begin
            valid_d1 <= 1'b0;
            valid_d2 <= 1'b0;
            valid_d3 <= 1'b0;
            data_d1  <= 80'd0;
            data_d2  <= 80'd0;
            data_d3  <= 80'd0;
        end else begin
            valid_d1 <= in_valid;
            valid_d2 <= valid_d1;
            valid_d3 <= valid_d2;
            data_d1  <= in_data;
            data_d2  <= data_d1;
            data_d3  <= data_d2;
        end
    end

    // ----------------------------------------------------------------
    // Entry counters
    // ----------------------------------------------------------------

    // Both count write cycles from reset, so the write entry follows the
    // word index as long as every word from index 0 on arrives with its
    // valid, and the read entry keeps its distance whatever the spacing.
    wire       write_phase = DUAL ? in_valid : (in_valid | valid_d1);
    wire       read_phase  = DUAL ? valid_d1 : (in_valid | valid_d1);

    reg  [6:0] write_entry_q;
    reg  [6:0] read_entry_q;

    always @(posedge clk) begin
        if (rst) begin
            write_entry_q <= 7'd0;
            read_entry_q  <= READ_OFFSET[6:0];
        end else if (write_phase) begin
            write_entry_q <= write_entry_q + 7'd1;
            read_entry_q  <= read_entry_q + 7'd1;
        end
    end

    // Read and write entries of one macro never meet. The check waits
    // for the first reset, since the counters hold no value before it.
    reg reset_seen_q;

    always @(posedge clk) begin
        if (rst)
            reset_seen_q <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst && reset_seen_q && write_phase && read_phase)
            assert (write_entry_q != read_entry_q);
    end

    wire write_enable = write_phase & ~commit;

    // ----------------------------------------------------------------
    // Macros
    // ----------------------------------------------------------------

    wire [79:0] newer_word;

    generate
        if (DUAL) begin : g_dual

            wire [39:0] low_rdata;
            wire [39:0] high_rdata;

            lag_ram u_low (
                .clk   (clk),
                .wen   (write_enable),
                .waddr (write_entry_q),
                .wdata (in_data[39:0]),
                .ren   (read_phase),
                .raddr (read_entry_q),
                .rdata (low_rdata)
            );

            lag_ram u_high (
                .clk   (clk),
                .wen   (write_enable),
                .waddr (write_entry_q),
                .wdata (in_data[79:40]),
                .ren   (read_phase),
                .raddr (read_entry_q),
                .rdata (high_rdata)
            );

            assign newer_word = {high_rdata, low_rdata};

        end else begin : g_single

            // Low half in the arrival cycle, high half one cycle later
            wire [39:0] write_data = valid_d1 ? data_d1[79:40] : in_data[39:0];
            wire [39:0] rdata;
            reg  [39:0] low_half_q;

            lag_ram u_ram (
                .clk   (clk),
                .wen   (write_enable),
                .waddr (write_entry_q),
                .wdata (write_data),
                .ren   (read_phase),
                .raddr (read_entry_q),
                .rdata (rdata)
            );

            always @(posedge clk) begin
                if (rst)
                    low_half_q <= 40'd0;
                else
                    low_half_q <= rdata;
            end

            assign newer_word = {rdata, low_half_q};

        end
    endgenerate

    // ----------------------------------------------------------------
    // Lag word assembly
    // ----------------------------------------------------------------

    // The newer word is complete two cycles after arrival. Its upper lanes
    // are kept for the next word, whose lowest lanes they are.
    reg [OLD_BITS-1:0] older_lanes_q;
    reg [79:0]         lag_q;

    always @(posedge clk) begin
        if (rst) begin
            older_lanes_q <= {OLD_BITS{1'b0}};
            lag_q         <= 80'd0;
        end else begin
            if (valid_d2)
                older_lanes_q <= newer_word[79:NEW_BITS];
            lag_q <= {newer_word[NEW_BITS-1:0], older_lanes_q};
        end
    end

    assign pair_valid = valid_d3;
    assign cur_data   = data_d3;
    assign lag_data   = lag_q;

endmodule
