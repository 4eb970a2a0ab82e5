// ======================================================================
// tile_list.sv
// Per-core tile FIFO with prefetched head
// ======================================================================

module tile_list (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [27:0] push_entry,
    output logic        full,

    output logic        head_valid,
    output logic [27:0] head_entry,
    input  logic        head_pop
);

    localparam int DEPTH       = 64;
    localparam int QUEUE_DEPTH = 4;

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------

    // The whole list (SRAM, reads in flight and prefetch queue) holds at
    // most 64 entries, which keeps the SRAM from overflowing. head_pop
    // arrives late from the scheduler, so it only selects between two
    // counts formed ahead of it.
    logic [6:0] total_count;
    logic [6:0] total_pushed;
    logic [6:0] total_popped;

    assign total_pushed = total_count + {6'd0, push};
    assign total_popped = total_pushed - 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total_count <= '0;
            full        <= 1'b0;
        end else if (head_pop) begin
            total_count <= total_popped;
            full        <= (total_popped == 7'(DEPTH));
        end else begin
            total_count <= total_pushed;
            full        <= (total_pushed == 7'(DEPTH));
        end
    end

    // ------------------------------------------------------------------
    // SRAM ring
    // ------------------------------------------------------------------

    logic [5:0]             write_pointer;
    logic [5:0]             read_pointer;
    logic [6:0]             stored_count;
    logic [1:0]             read_pending;
    logic [QUEUE_DEPTH-1:0] queue_valid;
    logic                   queue_room;
    logic                   bypass;
    logic                   sram_write;
    logic                   sram_read;
    logic [27:0]            sram_rdata;

    // Room for one more read: queue entries plus reads in flight below four
    always_comb begin
        case (read_pending)
            2'b00:   queue_room = ~queue_valid[3];
            2'b11:   queue_room = ~queue_valid[1];
            default: queue_room = ~queue_valid[2];
        endcase
    end

    // An entry skips the SRAM when nothing older is stored or in flight
    assign bypass     = push & (stored_count == '0) & (read_pending == 2'b00) & ~queue_valid[3];
    assign sram_write = push & ~bypass;

    // Write first: a push takes the single port and the read waits a cycle
    assign sram_read = ~push & (stored_count != '0) & queue_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored_count  <= '0;
            read_pending  <= 2'b00;
        end else begin
            read_pending <= {read_pending[0], sram_read};
            if (sram_write) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (sram_read) begin
                read_pointer <= read_pointer + 6'd1;
            end
            stored_count <= stored_count + {6'd0, sram_write} - {6'd0, sram_read};
        end
    end

    sram_64x28 memory (
        .clk   (clk),
        .ce    (sram_write | sram_read),
        .we    (sram_write),
        .addr  (sram_write ? write_pointer : read_pointer),
        .wdata (push_entry),
        .rdata (sram_rdata)
    );

    // ------------------------------------------------------------------
    // Prefetch queue
    // ------------------------------------------------------------------

    // queue_valid is a thermometer code with the head in entry 0. Empty
    // entries take the incoming word without a position decode, and only
    // the first of them becomes valid.
    logic [27:0] queue [QUEUE_DEPTH];
    logic        queue_load;
    logic [27:0] queue_data;

    assign queue_load = bypass | read_pending[1];
    assign queue_data = read_pending[1] ? sram_rdata : push_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else if (head_pop && !queue_load) begin
            queue_valid <= queue_valid >> 1;
        end else if (!head_pop && queue_load) begin
            queue_valid <= {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
            if (head_pop) begin
                queue[i] <= queue_valid[i + 1] ? queue[i + 1] : queue_data;
            end else if (queue_load && !queue_valid[i]) begin
                queue[i] <= queue_data;
            end
        end
        if (head_pop || (queue_load && !queue_valid[QUEUE_DEPTH-1])) begin
            queue[QUEUE_DEPTH-1] <= queue_data;
        end
    end

    assign head_valid = queue_valid[0];
    assign head_entry = queue[0];

endmodule
