// RLS pivot reciprocal

module rls_reciprocal (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [40:0] pivot,

    output logic        valid,
    output logic [5:0]  valid_copy,
    output logic [31:0] estimate,
    output logic [5:0]  pivot_lead,

    output logic        multiply,
    output logic [31:0] multiply_a,
    output logic [31:0] multiply_b,
    input  logic [63:0] product
);

    // Local reset copy
    logic rst_clone0;

    always_ff @(posedge clk) begin
        rst_clone0 <= rst;
    end

    // Phase of the single result in flight
    logic [8:0] phase;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            phase <= '0;
        end else begin
            phase <= {phase[7:0], start};
        end
    end

    assign valid = phase[8];

    // Copies of the first phase, one per half-word of the operand selects
    // and one per byte of the held operands, copies of the third product's
    // phase for the same selects, and copies of the result flag for the gain unit
    logic phase_first_clone0;
    logic phase_first_clone1;
    logic phase_first_clone2;
    logic phase_first_clone3;
    logic phase_first_clone4;
    logic phase_first_clone5;
    logic phase_first_clone6;
    logic phase_first_clone7;
    logic phase_first_clone8;
    logic phase_first_clone9;
    logic phase_first_clone10;
    logic phase_first_clone11;
    logic phase_third_clone0;
    logic phase_third_clone1;
    logic phase_third_clone2;
    logic phase_third_clone3;
    logic valid_clone0;
    logic valid_clone1;
    logic valid_clone2;
    logic valid_clone3;
    logic valid_clone4;
    logic valid_clone5;

    always_ff @(posedge clk) begin
        if (rst_clone0) begin
            phase_first_clone0 <= 1'b0;
            phase_first_clone1 <= 1'b0;
            phase_first_clone2 <= 1'b0;
            phase_first_clone3 <= 1'b0;
            phase_first_clone4 <= 1'b0;
            phase_first_clone5 <= 1'b0;
            phase_first_clone6 <= 1'b0;
            phase_first_clone7 <= 1'b0;
            phase_first_clone8 <= 1'b0;
            phase_first_clone9 <= 1'b0;
            phase_first_clone10 <= 1'b0;
            phase_first_clone11 <= 1'b0;
            phase_third_clone0 <= 1'b0;
            phase_third_clone1 <= 1'b0;
            phase_third_clone2 <= 1'b0;
            phase_third_clone3 <= 1'b0;
            valid_clone0 <= 1'b0;
            valid_clone1 <= 1'b0;
            valid_clone2 <= 1'b0;
            valid_clone3 <= 1'b0;
            valid_clone4 <= 1'b0;
            valid_clone5 <= 1'b0;
        end else begin
            phase_first_clone0 <= start;
            phase_first_clone1 <= start;
            phase_first_clone2 <= start;
            phase_first_clone3 <= start;
            phase_first_clone4 <= start;
            phase_first_clone5 <= start;
            phase_first_clone6 <= start;
            phase_first_clone7 <= start;
            phase_first_clone8 <= start;
            phase_first_clone9 <= start;
            phase_first_clone10 <= start;
            phase_first_clone11 <= start;
            phase_third_clone0 <= phase[3];
            phase_third_clone1 <= phase[3];
            phase_third_clone2 <= phase[3];
            phase_third_clone3 <= phase[3];
            valid_clone0 <= phase[7];
            valid_clone1 <= phase[7];
            valid_clone2 <= phase[7];
            valid_clone3 <= phase[7];
            valid_clone4 <= phase[7];
            valid_clone5 <= phase[7];
        end
    end

    assign valid_copy = {valid_clone5, valid_clone4, valid_clone3, valid_clone2, valid_clone1, valid_clone0};

    // Lead of the pivot, 22 to 39 once past the floor
    logic [5:0]  lead;
    logic [32:0] aligned;

    always_comb begin
        lead = 6'd0;
        for (int k = 0; k < 41; k++) begin
            if (pivot[k]) begin
                lead = 6'(k);
            end
        end
    end

    assign aligned = 33'((pivot << (6'd40 - lead)) >> 8);

    // Stage 1: pivot aligned to bit 32 with one bit below for the rounding
    logic [5:0]  stage1_lead;
    logic [32:0] stage1_aligned;

    always_ff @(posedge clk) begin
        stage1_lead <= lead;
        stage1_aligned <= aligned;
    end

    assign pivot_lead = stage1_lead;

    // Mantissa m in [2^31, 2^32) and seed
    logic [32:0] halved;
    logic [31:0] mantissa;
    logic [31:0] seed;

    assign halved = 33'((34'(stage1_aligned) + 34'd1) >> 1);
    assign mantissa = halved[32] ? 32'hFFFF_FFFF : halved[31:0];

    // Seed T[i] = rnd(2^39 / (129 + 2i), 1), written out by integer division
    always_comb begin
        case (mantissa[30:25])
            6'd0: seed = 32'd2130836488;
            6'd1: seed = 32'd2098304633;
            6'd2: seed = 32'd2066751180;
            6'd3: seed = 32'd2036132644;
            6'd4: seed = 32'd2006408080;
            6'd5: seed = 32'd1977538899;
            6'd6: seed = 32'd1949488702;
            6'd7: seed = 32'd1922223125;
            6'd8: seed = 32'd1895709703;
            6'd9: seed = 32'd1869917734;
            6'd10: seed = 32'd1844818167;
            6'd11: seed = 32'd1820383490;
            6'd12: seed = 32'd1796587627;
            6'd13: seed = 32'd1773405851;
            6'd14: seed = 32'd1750814694;
            6'd15: seed = 32'd1728791868;
            6'd16: seed = 32'd1707316192;
            6'd17: seed = 32'd1686367527;
            6'd18: seed = 32'd1665926709;
            6'd19: seed = 32'd1645975491;
            6'd20: seed = 32'd1626496491;
            6'd21: seed = 32'd1607473140;
            6'd22: seed = 32'd1588889636;
            6'd23: seed = 32'd1570730897;
            6'd24: seed = 32'd1552982525;
            6'd25: seed = 32'd1535630765;
            6'd26: seed = 32'd1518662469;
            6'd27: seed = 32'd1502065065;
            6'd28: seed = 32'd1485826524;
            6'd29: seed = 32'd1469935331;
            6'd30: seed = 32'd1454380460;
            6'd31: seed = 32'd1439151345;
            6'd32: seed = 32'd1424237860;
            6'd33: seed = 32'd1409630292;
            6'd34: seed = 32'd1395319325;
            6'd35: seed = 32'd1381296015;
            6'd36: seed = 32'd1367551776;
            6'd37: seed = 32'd1354078359;
            6'd38: seed = 32'd1340867839;
            6'd39: seed = 32'd1327912594;
            6'd40: seed = 32'd1315205296;
            6'd41: seed = 32'd1302738895;
            6'd42: seed = 32'd1290506605;
            6'd43: seed = 32'd1278501893;
            6'd44: seed = 32'd1266718465;
            6'd45: seed = 32'd1255150260;
            6'd46: seed = 32'd1243791434;
            6'd47: seed = 32'd1232636354;
            6'd48: seed = 32'd1221679586;
            6'd49: seed = 32'd1210915890;
            6'd50: seed = 32'd1200340205;
            6'd51: seed = 32'd1189947649;
            6'd52: seed = 32'd1179733506;
            6'd53: seed = 32'd1169693221;
            6'd54: seed = 32'd1159822392;
            6'd55: seed = 32'd1150116765;
            6'd56: seed = 32'd1140572228;
            6'd57: seed = 32'd1131184802;
            6'd58: seed = 32'd1121950641;
            6'd59: seed = 32'd1112866020;
            6'd60: seed = 32'd1103927337;
            6'd61: seed = 32'd1095131103;
            6'd62: seed = 32'd1086473940;
            6'd63: seed = 32'd1077952576;
            default: seed = 32'd0;
        endcase
    end

    // Newton-Raphson results from the gain unit's multiplier: t' = 2^32 - rnd(P, 31)
    // folded into one subtraction, and y' = min(rnd(P, 31), 2^31)
    logic [32:0] rounded;
    logic [31:0] correction;
    logic [31:0] refined;

    assign correction = 32'((64'h8000_0000_3FFF_FFFF - product) >> 31);
    assign rounded = 33'((product + 64'h4000_0000) >> 31);
    assign refined = (rounded > 33'h0_8000_0000) ? 32'h8000_0000 : rounded[31:0];

    // The estimate is passed on as it leaves the multiplier, and the gain unit holds it
    assign estimate = refined;

    // Stage 2: multiplier operands (m, y0), (y0, t1), (m, y1), (y1, t2), two cycles apart
    logic [31:0] stage2_mantissa;
    logic [31:0] stage2_estimate;

    assign multiply = phase[0] || phase[2] || phase[4] || phase[6];

    always_comb begin
        if (phase_first_clone0) begin
            multiply_a[15:0] = mantissa[15:0];
        end else if (phase_third_clone0) begin
            multiply_a[15:0] = stage2_mantissa[15:0];
        end else begin
            multiply_a[15:0] = stage2_estimate[15:0];
        end
        if (phase_first_clone1) begin
            multiply_a[31:16] = mantissa[31:16];
        end else if (phase_third_clone0) begin
            multiply_a[31:16] = stage2_mantissa[31:16];
        end else begin
            multiply_a[31:16] = stage2_estimate[31:16];
        end
        if (phase_first_clone2) begin
            multiply_b[15:0] = seed[15:0];
        end else if (phase_third_clone1) begin
            multiply_b[15:0] = refined[15:0];
        end else begin
            multiply_b[15:0] = correction[15:0];
        end
        if (phase_first_clone3) begin
            multiply_b[31:16] = seed[31:16];
        end else if (phase_third_clone1) begin
            multiply_b[31:16] = refined[31:16];
        end else begin
            multiply_b[31:16] = correction[31:16];
        end
    end

    always_ff @(posedge clk) begin
        if (phase_first_clone4) begin
            stage2_mantissa[7:0] <= mantissa[7:0];
        end
        if (phase_first_clone5) begin
            stage2_mantissa[15:8] <= mantissa[15:8];
        end
        if (phase_first_clone6) begin
            stage2_mantissa[23:16] <= mantissa[23:16];
        end
        if (phase_first_clone7) begin
            stage2_mantissa[31:24] <= mantissa[31:24];
        end
        if (phase_first_clone8) begin
            stage2_estimate[7:0] <= seed[7:0];
        end else if (phase_third_clone2) begin
            stage2_estimate[7:0] <= refined[7:0];
        end
        if (phase_first_clone9) begin
            stage2_estimate[15:8] <= seed[15:8];
        end else if (phase_third_clone2) begin
            stage2_estimate[15:8] <= refined[15:8];
        end
        if (phase_first_clone10) begin
            stage2_estimate[23:16] <= seed[23:16];
        end else if (phase_third_clone3) begin
            stage2_estimate[23:16] <= refined[23:16];
        end
        if (phase_first_clone11) begin
            stage2_estimate[31:24] <= seed[31:24];
        end else if (phase_third_clone3) begin
            stage2_estimate[31:24] <= refined[31:24];
        end
    end

endmodule
