// FIFO pointer control. The writer reserves 17 words when it takes a map
// and the output stage reads words just in time, one per new beat. We count
// a map when its last beat is written and again when its first beat is
// read, which tells the output stage whether a complete map is waiting. A
// cut moves the read pointer to the end of the map being sent, so the rest
// of that map is discarded at once.
module ceg_fifo_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // writer
    input  logic        reserve,
    output logic        room,
    input  logic        write,
    input  logic [63:0] write_data,

    // output stage
    input  logic        read,
    input  logic        read_start,
    input  logic        cut,
    output logic        map_available,
    output logic        word_available,
    output logic [31:0] read_flags,
    output logic [9:0]  read_errors,

    // FIFO macro
    output logic        ram_write_enable,
    output logic [6:0]  ram_write_address,
    output logic [63:0] ram_write_data,
    output logic        ram_read_enable,
    output logic [6:0]  ram_read_address,
    input  logic [63:0] ram_read_data
);

    localparam int BEATS = 17;
    localparam int DEPTH = 128;

    // Pointers carry one wrap bit above the 7-bit address.
    logic [7:0] write_pointer;
    logic [7:0] reserve_pointer;
    logic [7:0] read_pointer;
    logic [7:0] map_end;

    // Maps whose last beat is written minus maps whose first beat is read.
    // It is -1 while the rate test reads a map that is still being written.
    logic [3:0] maps_waiting;

    logic       last_written;
    logic [7:0] read_address;
    logic [7:0] read_pointer_next;
    logic [7:0] write_pointer_next;
    logic [7:0] reserve_pointer_next;
    logic [7:0] reserved_words;
    logic [3:0] maps_waiting_next;

    assign last_written = write & write_data[37];
    assign read_address = cut ? map_end : read_pointer;
    assign read_pointer_next = read_address + 8'(read);
    assign write_pointer_next = write_pointer + 8'(write);
    assign reserve_pointer_next = reserve_pointer + (reserve ? 8'(BEATS) : 8'd0);
    assign maps_waiting_next = maps_waiting + 4'(last_written) - 4'(read_start);

    // room for one more map after this cycle's reservation
    assign reserved_words = reserve_pointer_next - read_pointer;
    assign room = reserved_words <= 8'(DEPTH - BEATS);

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= '0;
            reserve_pointer <= '0;
            read_pointer <= '0;
            map_end <= '0;
            maps_waiting <= '0;
            map_available <= 1'b0;
            word_available <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            reserve_pointer <= reserve_pointer_next;
            read_pointer <= read_pointer_next;
            if (read_start)
                map_end <= read_address + 8'(BEATS);
            maps_waiting <= maps_waiting_next;
            map_available <= ~maps_waiting_next[3] & (maps_waiting_next != 4'd0);
            word_available <= write_pointer_next != read_pointer_next;
        end
    end

    // macro ports
    assign ram_write_enable = write;
    assign ram_write_address = write_pointer[6:0];
    assign ram_write_data = write_data;
    assign ram_read_enable = read;
    assign ram_read_address = read_address[6:0];

    // read data register in front of any logic
    always_ff @(posedge clk) begin
        read_flags <= ram_read_data[31:0];
        read_errors <= ram_read_data[47:38];
    end

    logic unused_read_fields;
    assign unused_read_fields = ^{ram_read_data[63:48], ram_read_data[37:32]};

endmodule
