// Four-state reset check of pemba_ceg: no X on control outputs or on the transmit data once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [799:0] tx_in_data = '0;
    logic         tx_in_sync = 1'b0;
    wire  [799:0] tx_out_data;
    wire          tx_out_sync;
    logic [799:0] rx_in_data = '0;
    wire  [799:0] rx_out_data;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [31:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [2:0]   ahb_hburst = 3'd0;
    logic [3:0]   ahb_hprot = 4'd0;
    logic [31:0]  ahb_hwdata = '0;
    wire          ahb_hready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    logic         scan_en = 1'b0;
    logic [19:0]  scan_in = '0;
    wire  [19:0]  scan_out;

    assign ahb_hready = ahb_hreadyout;

    pemba_ceg dut (.*);

    int failures = 0;
    bit core_checked = 1'b0;
    bit fabric_checked = 1'b0;
    int phase = 0;
    bit sync_enable = 1'b0;

    task automatic fail(string message);
        failures++;
        if (failures <= 10)
            $display("XCHECK error at %0.3f ns: %s", $realtime, message);
    endtask

    always #0.4705 clk = ~clk;

    initial begin
        #0.3;
        forever #1.25 hclk = ~hclk;
    end

    // transmit and receive words, all bits known
    always @(negedge clk) begin
        if (core_checked) begin
            if (^tx_out_sync === 1'bx)
                fail("tx_out_sync is X");
            if (^tx_out_data === 1'bx)
                fail("tx_out_data has X bits");
            if (^rx_out_data === 1'bx)
                fail("rx_out_data has X bits");
        end
        for (int part = 0; part < 25; part++) begin
            tx_in_data[32*part +: 32] = $urandom();
            rx_in_data[32*part +: 32] = $urandom();
        end
        phase = (phase + 1) % 136;
        tx_in_sync = sync_enable && phase == 0;
    end

    always @(negedge hclk)
        if (fabric_checked && (^{ahb_hreadyout, ahb_hresp} === 1'bx))
            fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));

    task automatic transfer(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
        int waits;
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < 200) begin
            @(negedge hclk);
            waits++;
        end
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("transfer to %h ends with ahb_hreadyout %b, ahb_hresp %b", address, ahb_hreadyout,
                           ahb_hresp));
        read_data = ahb_hrdata;
        if (^read_data === 1'bx)
            fail($sformatf("ahb_hrdata %h from %h", read_data, address));
    endtask

    initial begin
        logic [31:0] data;

        // both resets at their minimum length
        fork
            begin
                repeat (16) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                core_checked = 1'b1;
            end
            begin
                repeat (4) @(negedge hclk);
                fabric_checked = 1'b1;
                repeat (4) @(negedge hclk);
                hresetn = 1'b1;
            end
        join
        repeat (8) @(negedge hclk);

        // register traffic across the bridge
        transfer(1'b0, 32'h4000, 32'd0, data);
        if (data !== 32'h50454D42)
            fail($sformatf("SPINE_ID reads %h", data));
        transfer(1'b1, 32'h4010, 32'h1234_5678, data);
        transfer(1'b0, 32'h4010, 32'd0, data);
        if (data !== 32'h1234_5678)
            fail($sformatf("SCRATCH reads %h", data));

        // one stream with worst-case tables, so that the engine, the FIFO
        // and the images run from their reset state
        sync_enable = 1'b1;
        for (int entry = 0; entry < 64; entry++) begin
            transfer(1'b1, 32'h0400 + 4 * entry, 32'd16, data);
            transfer(1'b1, 32'h0500 + 4 * entry, 32'd31, data);
        end
        transfer(1'b1, 32'h0000, 32'd1, data);
        repeat (700) @(negedge clk);
        transfer(1'b0, 32'h0004, 32'd0, data);
        if (data !== 32'h7)
            fail($sformatf("stream 0 STATUS reads %h", data));
        transfer(1'b0, 32'h0010, 32'd0, data);

        if (failures == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL with %0d errors", failures);
        $finish;
    end

    initial begin
        #100_000;
        $display("XCHECK FAIL watchdog");
        $finish;
    end

endmodule
