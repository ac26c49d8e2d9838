// Two bitmap buffers of four macros each, with the masked read path into the row register.
module engine_bitmap (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [1:0]   write_enable,
    input  logic [7:0]   write_row,
    input  logic [255:0] write_data,
    input  logic [1:0]   analysing,
    input  logic         analysis_buffer,

    input  logic         read_request,       // read read_request_row in the next cycle
    input  logic [7:0]   read_request_row,
    input  logic [255:0] row_mask,
    input  logic [255:0] written,
    input  logic [255:0] column_mask,

    output logic [255:0] row,                // masked row, two cycles after its read
    output logic [7:0]   row_index,
    output logic         row_loaded,         // row was loaded at the last edge
    output logic [255:0] read_row,           // masked macro output, the cycle after its read
    output logic [7:0]   read_row_index
);

    // READ ADDRESS
    logic       read_enable;
    logic [7:0] read_address;
    logic       read_valid;
    logic [7:0] read_valid_row;
    logic       zero_row;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_enable <= 1'b0;
            read_valid <= 1'b0;
            row_loaded <= 1'b0;
        end else begin
            read_enable <= read_request;
            read_valid <= read_enable;
            row_loaded <= read_valid;
        end
    end

    // The row-zero flag is looked up a cycle ahead so that the macro output
    // only passes a select and an AND on its way to the row register.
    always_ff @(posedge clk) begin
        read_address <= read_request_row;
        read_valid_row <= read_address;
        zero_row <= row_mask[read_address] || !written[read_address];
    end

    // MACROS
    logic [255:0] read_data [2];

    for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
        logic       enable;
        logic [7:0] address;

        assign enable = write_enable[buffer] || (read_enable && analysing[buffer]);
        assign address = analysing[buffer] ? read_address : write_row;

        for (genvar slice = 0; slice < 4; slice++) begin : slices
            bitmap_ram ram (
                .clk        (clk),
                .enable     (enable),
                .write      (write_enable[buffer]),
                .address    (address),
                .write_data (write_data[64*slice +: 64]),
                .read_data  (read_data[buffer][64*slice +: 64])
            );
        end
    end

    // ROW REGISTER
    logic [255:0] selected;
    logic [255:0] masked;
    logic         row_clock;

    assign selected = analysis_buffer ? read_data[1] : read_data[0];
    assign masked = selected & ~column_mask & {256{!zero_row}};
    assign read_row = masked;
    assign read_row_index = read_valid_row;

    // The register loads only in the cycle after an enabled read, and holds its row between reads.
    clock_gate row_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
        row <= masked;
        row_index <= read_valid_row;
    end

endmodule
