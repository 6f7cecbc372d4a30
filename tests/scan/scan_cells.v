// =============================================================================
// scan_cells.v : event-ordered models of the kit's sequential cells
// =============================================================================

// The kit models these cells with UDP tables. Verilator updates a UDP output
// at once, so a flop whose clock passes through more buffers takes its
// neighbour's new value and a chain seems to shift two stages in one cycle.
// These models update on non-blocking assignments instead. Function and pins
// follow the kit's own models.

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Scan flops
// -----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

// -----------------------------------------------------------------------------
// Plain flops
// -----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

// -----------------------------------------------------------------------------
// Latches
// -----------------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D, CLK;

    always @(D or CLK) begin
        if (!CLK) begin
            Q <= D;
        end
    end
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D, CLK;

    always @(D or CLK) begin
        if (!CLK) begin
            Q <= D;
        end
    end
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D, CLK;

    always @(D or CLK) begin
        if (!CLK) begin
            Q <= D;
        end
    end
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D, CLK;

    always @(D or CLK) begin
        if (CLK) begin
            Q <= D;
        end
    end
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D, CLK;

    always @(D or CLK) begin
        if (CLK) begin
            Q <= D;
        end
    end
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input      D, CLK;

    always @(D or CLK) begin
        if (CLK) begin
            Q <= D;
        end
    end
endmodule

// -----------------------------------------------------------------------------
// Clock gates
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;

    always @(ENA or SE or CLK) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
