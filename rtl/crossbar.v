// Crossbar

module crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [639:0] read_flit,
    input  wire [4:0]   select_valid,
    input  wire [14:0]  select_input,
    output wire [4:0]   out_valid,
    output wire [639:0] out_flit
);

    reg [4:0] valid_q;

    genvar go;

    generate
        for (go = 0; go < 5; go = go + 1) begin : g_output
            wire [2:0]   source;
            reg  [4:0]   source_hot;
            reg  [127:0] flit_next;
            reg  [127:0] flit_q;

            assign source = select_input[3*go +: 3];

            // Decode only the four other inputs, since no packet leaves by the
            // port it came in on.
            always @(*) begin : decode
                integer i;
                source_hot = 5'd0;
                for (i = 0; i < 5; i = i + 1) begin
                    if (i != go) begin
                        source_hot[i] = source == i[2:0];
                    end
                end
            end

            // select the flit
            always @(*) begin : mux
                integer i;
                flit_next = 128'd0;
                for (i = 0; i < 5; i = i + 1) begin
                    if (i != go) begin
                        flit_next = flit_next | ({128{source_hot[i]}} & read_flit[128*i +: 128]);
                    end
                end
            end

            // output register
            always @(posedge clk) begin
                if (select_valid[go]) begin
                    flit_q <= flit_next;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q[go] <= 1'b0;
                end else begin
                    valid_q[go] <= select_valid[go];
                end
            end

            assign out_flit[128*go +: 128] = flit_q;
        end
    endgenerate

    assign out_valid = valid_q;

endmodule
