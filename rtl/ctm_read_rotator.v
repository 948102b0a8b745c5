// Half select and rotation of the eight bank words into pulse order
module ctm_read_rotator (
    input  wire            clk,
    input  wire [16*64-1:0] read_data,
    input  wire            load,
    input  wire            half,
    input  wire [7:0]      rotate,
    output reg  [255:0]    even_samples,
    output reg  [255:0]    odd_samples
);

    integer pulse;
    integer shift;
    integer lane;

    // Half select
    wire [8*64-1:0] half_data = half ? read_data[16*64-1:8*64] : read_data[8*64-1:0];

    // Pulse j sits in bank (j + w) mod 8, so each output word is a one-hot AND-OR over the banks
    reg [63:0] pulse_word [0:7];

    always @(*) begin
        for (pulse = 0; pulse < 8; pulse = pulse + 1) begin
            pulse_word[pulse] = 64'd0;
            for (shift = 0; shift < 8; shift = shift + 1) begin
                pulse_word[pulse] = pulse_word[pulse] | ({64{rotate[shift]}} & half_data[64*((pulse + shift) % 8) +: 64]);
            end
        end
    end

    // The macro outputs are only valid in the cycle after a read, so load on reads alone
    always @(posedge clk) begin
        if (load) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                even_samples[32*lane +: 32] <= pulse_word[lane][31:0];
                odd_samples[32*lane +: 32] <= pulse_word[lane][63:32];
            end
        end
    end

endmodule
