// ----------------------------------------------------------------------------
// xreset_tb.sv
// Control outputs known after reset and slot restart
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xreset_tb;

    localparam real CORE_HALF = 3.571;
    localparam real ADC_HALF  = 24.414;
    localparam real PCLK_HALF = 10.0;
    localparam real SYS_HALF  = 5.0;

    localparam bit [11:0] REG_SLOT_RUN = 12'h01C;
    localparam bit [11:0] REG_STATUS0  = 12'h10C;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    // Data inputs stay unknown for the whole run, so that no control output
    // can hide an unknown behind them.
    logic           clk_core;
    logic           rst_core_n;
    logic           clk_adc;
    logic           rst_adc_n;
    logic [3:0]     adc_i;
    logic [3:0]     adc_q;
    logic           pclk;
    logic           presetn;
    logic [11:0]    apb_addr;
    logic           apb_sel;
    logic           apb_enable;
    logic           apb_write;
    logic [31:0]    apb_wdata;
    logic [31:0]    apb_rdata;
    logic           apb_ready;
    logic           apb_slverr;
    logic [31:0]    res_tdata;
    logic [1:0]     res_tid;
    logic           res_tlast;
    logic           res_tvalid;
    logic           res_tready;
    logic           clk_sys;
    logic           rst_sys_n;
    logic [127:0]   nav_in_data;
    logic [15:0]    nav_in_be;
    logic           nav_in_valid;
    logic [127:0]   nav_out_data;
    logic [15:0]    nav_out_be;
    logic           nav_out_valid;
    logic           test_clk;
    logic           test_mode;
    logic           scan_en;
    logic [29:0]    scan_in;
    logic [29:0]    scan_out;

    caerleon_roc dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    bit clocks_on = 1'b0;

    initial begin
        clk_core = 1'b0;
        wait (clocks_on);
        forever #(CORE_HALF) clk_core = ~clk_core;
    end

    initial begin
        clk_adc = 1'b0;
        wait (clocks_on);
        forever #(ADC_HALF) clk_adc = ~clk_adc;
    end

    initial begin
        pclk = 1'b0;
        wait (clocks_on);
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    initial begin
        clk_sys = 1'b0;
        wait (clocks_on);
        forever #(SYS_HALF) clk_sys = ~clk_sys;
    end

    // ------------------------------------------------------------------------
    // Watched outputs
    // ------------------------------------------------------------------------
    // Slot ports are seen inside the top. The drain word travels with
    // drn_valid, so it is judged only while that is high.
    function automatic bit slot_unknown(input logic drn_valid, drn_last, sts_ready, sts_active,
                                        sts_idle, sts_first, sts_overrun, sts_drop_valid,
                                        sts_pass_valid, input logic [31:0] drn_data,
                                        input logic [15:0] sts_drop_count,
                                        input logic [7:0] sts_pass_cycles);
        return $isunknown({drn_valid, drn_last, sts_ready, sts_active, sts_idle, sts_first,
                           sts_overrun, sts_drop_valid, sts_pass_valid, sts_drop_count,
                           sts_pass_cycles})
            || (drn_valid !== 1'b0 && $isunknown(drn_data));
    endfunction

    `define SLOT_UNKNOWN(SLOT) slot_unknown(dut.SLOT.drn_valid, dut.SLOT.drn_last, \
        dut.SLOT.sts_ready, dut.SLOT.sts_active, dut.SLOT.sts_idle, dut.SLOT.sts_first, \
        dut.SLOT.sts_overrun, dut.SLOT.sts_drop_valid, dut.SLOT.sts_pass_valid, \
        dut.SLOT.drn_data, dut.SLOT.sts_drop_count, dut.SLOT.sts_pass_cycles)

    function automatic logic [9:0] unknown_outputs();
        return {`SLOT_UNKNOWN(u_slot3), `SLOT_UNKNOWN(u_slot2), `SLOT_UNKNOWN(u_slot1),
                `SLOT_UNKNOWN(u_slot0), $isunknown(nav_out_valid), $isunknown(apb_slverr),
                $isunknown(apb_ready), $isunknown(res_tid), $isunknown(res_tlast),
                $isunknown(res_tvalid)};
    endfunction

    string names [10] = '{"res_tvalid", "res_tlast", "res_tid", "apb_ready", "apb_slverr",
                          "nav_out_valid", "u_slot0 outputs", "u_slot1 outputs",
                          "u_slot2 outputs", "u_slot3 outputs"};

    // Sampled every 0.5 ns while a window is open
    bit         watching = 1'b0;
    logic [9:0] unknown;
    logic [9:0] seen;
    realtime    first_time [10];
    int         faults = 0;

    initial forever begin
        #0.5;
        if (watching) begin
            unknown = unknown_outputs();
            for (int k = 0; k < 10; k++) begin
                if (unknown[k] && !seen[k]) begin
                    seen[k]       = 1'b1;
                    first_time[k] = $realtime;
                end
            end
        end
    end

    task automatic open_window();
        seen     = '0;
        watching = 1'b1;
    endtask

    task automatic close_window(input string phase);
        watching = 1'b0;
        for (int k = 0; k < 10; k++) begin
            if (seen[k]) begin
                $display("FAIL  xreset  %s: %s unknown at %0.1f ns", phase, names[k], first_time[k]);
                faults++;
            end
        end
        if (seen == '0)
            $display("PASS  xreset  %s: every control output known", phase);
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
        int waits = 0;
        @(negedge pclk);
        apb_sel    = 1'b1;
        apb_enable = 1'b0;
        apb_write  = write;
        apb_addr   = addr;
        apb_wdata  = wdata;
        @(negedge pclk);
        apb_enable = 1'b1;
        do begin
            @(posedge pclk);
            waits++;
        end while (apb_ready !== 1'b1 && waits < 200);
        if (apb_ready !== 1'b1) begin
            $display("FAIL  xreset  apb access to %03h never completed", addr);
            faults++;
        end
        rdata = apb_rdata;
        @(negedge pclk);
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
        apb_addr   = 'x;
        apb_wdata  = 'x;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        bit [31:0] status;
        int polls;

        // Every state starts unknown, the resets too.
        #20.0;
        test_clk     = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        apb_sel      = 1'b0;
        apb_enable   = 1'b0;
        res_tready   = 1'b1;
        nav_in_valid = 1'b0;
        rst_core_n   = 1'b0;
        rst_adc_n    = 1'b0;
        presetn      = 1'b0;
        rst_sys_n    = 1'b0;
        clocks_on    = 1'b1;

        // Outputs known while the resets are held
        #100.0;
        open_window();
        #150.0;
        close_window("in reset");

        // Release and run
        open_window();
        @(negedge clk_core) rst_core_n = 1'b1;
        @(negedge clk_adc)  rst_adc_n  = 1'b1;
        @(negedge pclk)     presetn    = 1'b1;
        @(negedge clk_sys)  rst_sys_n  = 1'b1;
        #1000.0;
        close_window("after reset");

        // Slot 0 restarts while the others stay off.
        open_window();
        apb_access(1'b1, REG_SLOT_RUN, 32'h1, status);
        polls = 0;
        do begin
            apb_access(1'b0, REG_STATUS0, 'x, status);
            polls++;
        end while (status[0] !== 1'b1 && polls < 40);
        if (status[0] !== 1'b1) begin
            $display("FAIL  xreset  slot 0 not ready after restart, STATUS %h", status);
            faults++;
        end
        else
            $display("slot 0 ready after %0d status reads, at %0.1f ns", polls, $realtime);
        #1000.0;
        close_window("after restart");

        if (faults == 0)
            $display("PASS  xreset  summary: no unknown control output");
        else
            $display("FAIL  xreset  summary: %0d faults", faults);
        $finish;
    end

endmodule
