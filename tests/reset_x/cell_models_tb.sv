// ====================================================================
// cell_models_tb.sv
// Start state and capture of the scan flop models
// ====================================================================

`timescale 1ns / 1ps

module cell_models_tb;

    reg clk = 1'b0;
    reg d   = 1'b0;
    reg se  = 1'b0;
    reg si  = 1'bx;
    reg a   = 1'b0;
    reg b   = 1'bx;

    wire [11:0] qn;
    wire        and_y;

    // Flops
    SDFHx1_ASAP7_75t_R  flop_0  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[0]));
    SDFHx1_ASAP7_75t_L  flop_1  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[1]));
    SDFHx1_ASAP7_75t_SL flop_2  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[2]));
    SDFHx2_ASAP7_75t_R  flop_3  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[3]));
    SDFHx2_ASAP7_75t_L  flop_4  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[4]));
    SDFHx2_ASAP7_75t_SL flop_5  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[5]));
    SDFHx3_ASAP7_75t_R  flop_6  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[6]));
    SDFHx3_ASAP7_75t_L  flop_7  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[7]));
    SDFHx3_ASAP7_75t_SL flop_8  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[8]));
    SDFHx4_ASAP7_75t_R  flop_9  (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[9]));
    SDFHx4_ASAP7_75t_L  flop_10 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[10]));
    SDFHx4_ASAP7_75t_SL flop_11 (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn[11]));

    // A clear gate of the kind that the spares build
    AND2x2_ASAP7_75t_R clear_gate (.A(a), .B(b), .Y(and_y));

    integer failures = 0;

    task automatic expect_qn(input [11:0] expected, input string step);
        if (qn !== expected) begin
            failures = failures + 1;
            $display("ERROR %0s: QN %b, expected %b", step, qn, expected);
        end else begin
            $display("%0s: QN %b", step, qn);
        end
    endtask

    task automatic clock();
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        #1;
    endtask

    initial begin
        #1;
        expect_qn({12{1'bx}}, "before any edge");

        // SI stays unknown, as it is on a chain of unknown flops.
        clock();
        expect_qn({12{1'b1}}, "D = 0 at an edge");

        d = 1'b1;
        clock();
        expect_qn({12{1'b0}}, "D = 1 at an edge");

        d = 1'bx;
        clock();
        expect_qn({12{1'bx}}, "D unknown at an edge");

        if (and_y !== 1'b0) begin
            failures = failures + 1;
            $display("ERROR AND2 of 0 and x gives %b", and_y);
        end
        a = 1'b1;
        #1;
        if (and_y !== 1'bx) begin
            failures = failures + 1;
            $display("ERROR AND2 of 1 and x gives %b", and_y);
        end

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", failures);
        $finish;
    end

endmodule
