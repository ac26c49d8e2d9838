// Small synchronous FIFO with a registered count, used for records, skid stages and the input rows.
module record_fifo #(
    parameter int WIDTH = 40,
    parameter int DEPTH = 4,
    parameter bit WRITE_AHEAD = 1'b0   // write the free entry in every cycle with room
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             has_room,   // fewer than DEPTH entries this cycle
    output logic             not_empty,
    output logic [WIDTH-1:0] head
);

    localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic [WIDTH-1:0]    entries [DEPTH];
    logic [PTR_BITS-1:0] read_ptr;
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS:0]   count;

    // POINTERS AND COUNT
    always_ff @(posedge clk) begin
        if (reset) begin
            read_ptr <= '0;
            write_ptr <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
            end
            count <= count + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};
        end
    end

    // STORAGE
    // With WRITE_AHEAD, the entry under write_ptr is free while there is room, so it is written in
    // every such cycle and a push only moves the pointer. The write enable then comes from
    // registers alone, and a push that arrives late in the cycle reaches only the pointers and
    // the count.
    logic write;
    assign write = WRITE_AHEAD ? has_room : push;

    always_ff @(posedge clk) begin
        if (write) begin
            entries[write_ptr] <= push_data;
        end
    end

    assign has_room = (count != (PTR_BITS + 1)'(DEPTH));
    assign not_empty = (count != '0);
    assign head = entries[read_ptr];

endmodule
