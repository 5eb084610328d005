// Carrier wipe-off of one sample with the quantised cosine and sine

module lane_wipeoff (
    input  logic              [3:0] sample,
    input  logic              [2:0] octant,
    output logic signed       [4:0] wiped_i,
    output logic signed       [4:0] wiped_q
);

    logic signed [4:0] in_i;
    logic signed [4:0] in_q;
    logic signed [4:0] cosine;
    logic signed [4:0] sine;

    // Sign and magnitude samples
    always_comb begin
        case (sample[3:2])
            2'b00:   in_i = 5'sd1;
            2'b01:   in_i = 5'sd3;
            2'b10:   in_i = -5'sd1;
            default: in_i = -5'sd3;
        endcase
        case (sample[1:0])
            2'b00:   in_q = 5'sd1;
            2'b01:   in_q = 5'sd3;
            2'b10:   in_q = -5'sd1;
            default: in_q = -5'sd3;
        endcase
    end

    // Octant table
    always_comb begin
        case (octant)
            3'd0:    cosine = 5'sd2;
            3'd1:    cosine = 5'sd1;
            3'd2:    cosine = -5'sd1;
            3'd3:    cosine = -5'sd2;
            3'd4:    cosine = -5'sd2;
            3'd5:    cosine = -5'sd1;
            3'd6:    cosine = 5'sd1;
            default: cosine = 5'sd2;
        endcase
        case (octant)
            3'd0:    sine = 5'sd1;
            3'd1:    sine = 5'sd2;
            3'd2:    sine = 5'sd2;
            3'd3:    sine = 5'sd1;
            3'd4:    sine = -5'sd1;
            3'd5:    sine = -5'sd2;
            3'd6:    sine = -5'sd2;
            default: sine = -5'sd1;
        endcase
    end

    assign wiped_i = in_i * cosine + in_q * sine;
    assign wiped_q = in_q * cosine - in_i * sine;

endmodule
