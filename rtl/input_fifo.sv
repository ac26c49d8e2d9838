// Two-entry FIFO for the fail rows, whose free entry takes the input in every cycle.
module input_fifo #(
    parameter int WIDTH = 272
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             has_room,   // fewer than two entries this cycle
    output logic             not_empty,
    output logic [WIDTH-1:0] head
);

    logic [WIDTH-1:0] entries [2];
    logic             read_ptr;
    logic             write_ptr;
    logic [1:0]       count;

    // POINTERS AND COUNT
    always_ff @(posedge clk) begin
        if (reset) begin
            read_ptr <= 1'b0;
            write_ptr <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push) begin
                write_ptr <= ~write_ptr;
            end
            if (pop) begin
                read_ptr <= ~read_ptr;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // STORAGE
    // The entry under write_ptr is free while there is room, so it is written in every such cycle
    // and a push only moves the pointer. The write enable then comes from registers alone, and
    // push, which follows fr_valid late in the cycle, reaches only the pointers and the count.
    always_ff @(posedge clk) begin
        if (has_room) begin
            entries[write_ptr] <= push_data;
        end
    end

    assign has_room = (count != 2'd2);
    assign not_empty = (count != 2'd0);
    assign head = entries[read_ptr];

endmodule
