// Round-robin arbiter

module reorder_arbiter #(
    parameter WIDTH = 32,
    parameter INDEX_WIDTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [WIDTH-1:0]       request,
    input  wire                   advance,
    output wire                   grant_valid,
    output wire [WIDTH-1:0]       grant,
    output reg  [INDEX_WIDTH-1:0] grant_index
);

    // bit i tells that a bit below i is set, in log2(WIDTH) levels
    function [WIDTH-1:1] above_first;
        input [WIDTH-1:0] value;
        reg   [WIDTH-1:0] span;
        integer shift;
        begin
            span = value;
            for (shift = 1; shift < WIDTH; shift = shift * 2) begin
                span = span | (span << shift);
            end
            above_first = span[WIDTH-2:0];
        end
    endfunction

    // positions after the last grant, of which position 0 never is one
    reg  [WIDTH-1:1] mask;

    wire [WIDTH-1:0] masked = request & {mask, 1'b0};
    wire             masked_valid = |masked;
    wire [WIDTH-1:0] masked_first = masked & ~{above_first(masked), 1'b0};
    wire [WIDTH-1:0] request_first = request & ~{above_first(request), 1'b0};

    assign grant_valid = |request;
    assign grant = masked_valid ? masked_first : request_first;

    // encode the grant
    integer bit_index;
    always @* begin
        grant_index = {INDEX_WIDTH{1'b0}};
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (grant[bit_index]) begin
                grant_index = grant_index | bit_index[INDEX_WIDTH-1:0];
            end
        end
    end

    // move the priority past the winner
    always @(posedge clk) begin
        if (!rst_n) begin
            mask <= {(WIDTH-1){1'b0}};
        end else if (advance && grant_valid) begin
            mask <= above_first(grant);
        end
    end

endmodule
