// ----------------------------------------------------------------------------
// coef_reset_tb.sv
// Coefficient SRAM pins and contents through core resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module coef_reset_tb;

    localparam real CORE_HALF = 3.571;
    localparam real ADC_HALF  = 24.414;
    localparam real PCLK_HALF = 10.0;
    localparam real SYS_HALF  = 5.0;
    localparam real RESET_NS  = 250.0;

    localparam bit [11:0] REG_EPOCH_LEN = 12'h004;
    localparam bit [11:0] REG_COEF_ADDR = 12'h010;
    localparam bit [11:0] REG_COEF_LO   = 12'h014;
    localparam bit [11:0] REG_COEF_HI   = 12'h018;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic           clk_core   = 1'b0;
    logic           rst_core_n = 1'b0;
    logic           clk_adc    = 1'b0;
    logic           rst_adc_n  = 1'b0;
    logic [3:0]     adc_i      = '0;
    logic [3:0]     adc_q      = '0;
    logic           pclk       = 1'b0;
    logic           presetn    = 1'b0;
    logic [11:0]    apb_addr   = '0;
    logic           apb_sel    = 1'b0;
    logic           apb_enable = 1'b0;
    logic           apb_write  = 1'b0;
    logic [31:0]    apb_wdata  = '0;
    logic [31:0]    apb_rdata;
    logic           apb_ready;
    logic           apb_slverr;
    logic [31:0]    res_tdata;
    logic [1:0]     res_tid;
    logic           res_tlast;
    logic           res_tvalid;
    logic           res_tready   = 1'b1;
    logic           clk_sys      = 1'b0;
    logic           rst_sys_n    = 1'b0;
    logic [127:0]   nav_in_data  = '0;
    logic [15:0]    nav_in_be    = '0;
    logic           nav_in_valid = 1'b0;
    logic [127:0]   nav_out_data;
    logic [15:0]    nav_out_be;
    logic           nav_out_valid;
    logic           test_clk     = 1'b0;
    logic           test_mode    = 1'b0;
    logic           scan_en      = 1'b0;
    logic [29:0]    scan_in      = '0;
    logic [29:0]    scan_out;

    caerleon_roc dut (.*);

    // ------------------------------------------------------------------------
    // Clocks and sample stimulus
    // ------------------------------------------------------------------------
    always #(CORE_HALF) clk_core = ~clk_core;
    always #(PCLK_HALF) pclk = ~pclk;
    always #(SYS_HALF) clk_sys = ~clk_sys;

    initial begin
        #(3.7);
        forever begin
            #(ADC_HALF) clk_adc = 1'b1;
            #(ADC_HALF) clk_adc = 1'b0;
            adc_i = 4'($urandom);
            adc_q = 4'($urandom);
        end
    end

    // ------------------------------------------------------------------------
    // SRAM input pins
    // ------------------------------------------------------------------------
    // Every input of both macros may change only in the time step of a
    // rising A_CLK edge, when the port registers load.
    bit      watching = 1'b0;
    realtime clock_rise [2] = '{-1.0, -1.0};
    int      pin_faults = 0;
    string   first_fault = "";

    always @(posedge dut.u_coef0.u_macro.A_CLK) clock_rise[0] = $realtime;
    always @(posedge dut.u_coef1.u_macro.A_CLK) clock_rise[1] = $realtime;

    function automatic void pin_changed(int sram, string pin);
        if (!watching || $realtime == clock_rise[sram])
            return;
        if (pin_faults == 0)
            first_fault = $sformatf("u_coef%0d %s changed at %0.3f ns, %0.3f ns after its clock edge", sram, pin,
                                    $realtime, $realtime - clock_rise[sram]);
        pin_faults++;
    endfunction

    `define WATCH_PIN(SRAM, PIN) \
        always @(dut.u_coef``SRAM.u_macro.PIN) pin_changed(SRAM, `"PIN`");

    `define WATCH_SRAM(SRAM) \
        `WATCH_PIN(SRAM, A_MEN) \
        `WATCH_PIN(SRAM, A_WEN) \
        `WATCH_PIN(SRAM, A_REN) \
        `WATCH_PIN(SRAM, A_ADDR) \
        `WATCH_PIN(SRAM, A_DIN) \
        `WATCH_PIN(SRAM, A_DLY) \
        `WATCH_PIN(SRAM, A_BM) \
        `WATCH_PIN(SRAM, A_BIST_CLK) \
        `WATCH_PIN(SRAM, A_BIST_EN) \
        `WATCH_PIN(SRAM, A_BIST_MEN) \
        `WATCH_PIN(SRAM, A_BIST_WEN) \
        `WATCH_PIN(SRAM, A_BIST_REN) \
        `WATCH_PIN(SRAM, A_BIST_ADDR) \
        `WATCH_PIN(SRAM, A_BIST_DIN) \
        `WATCH_PIN(SRAM, A_BIST_BM)

    `WATCH_SRAM(0)
    `WATCH_SRAM(1)

    // ------------------------------------------------------------------------
    // SRAM contents
    // ------------------------------------------------------------------------
    // The arrays of the kit's behavioural model
    logic [63:0] snapshot [2][256];

    function automatic logic [63:0] stored(int sram, int address);
        return sram == 0 ? dut.u_coef0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]
                         : dut.u_coef1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    function automatic void take_snapshot();
        for (int sram = 0; sram < 2; sram++)
            for (int address = 0; address < 256; address++)
                snapshot[sram][address] = stored(sram, address);
    endfunction

    // Words that differ from the snapshot, the word of a cut write aside
    // when it holds the value written
    function automatic int changed_words(int cut_sram, int cut_address, logic [63:0] cut_value,
                                         output string first);
        int count;
        count = 0;
        first = "";
        for (int sram = 0; sram < 2; sram++) begin
            for (int address = 0; address < 256; address++) begin
                if (stored(sram, address) === snapshot[sram][address])
                    continue;
                if (sram == cut_sram && address == cut_address && stored(sram, address) === cut_value)
                    continue;
                if (count == 0)
                    first = $sformatf("u_coef%0d word %0d %h, before %h", sram, address, stored(sram, address),
                                      snapshot[sram][address]);
                count++;
            end
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    int faults = 0;

    task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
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
            $display("FAIL  coef-reset  apb access to %03h never completed", addr);
            faults++;
        end
        rdata = apb_rdata;
        error = apb_slverr;
        @(negedge pclk);
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
    endtask

    task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
        bit [31:0] rdata;
        bit        error;
        apb_access(1'b1, addr, data, rdata, error);
        if (error) begin
            $display("FAIL  coef-reset  write of %03h answered with apb_slverr at %0.1f ns", addr, $realtime);
            faults++;
        end
    endtask

    // Slots 0 and 2 share SRAM 0, slots 1 and 3 SRAM 1
    function automatic int word_sram(int slot);
        return slot % 2;
    endfunction

    function automatic int word_address(int slot, int index);
        return (slot / 2) * 96 + index;
    endfunction

    function automatic logic [63:0] word_value(int slot, int index, int round);
        return {8'(slot), 8'(index), 16'(round), 32'($urandom)};
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The port registers are read a little after the edge, once they have
    // taken their new values.
    localparam real SETTLE_NS = 0.01;

    task automatic after_edge();
        @(posedge clk_core);
        #(SETTLE_NS);
    endtask

    task automatic core_release();
        #(RESET_NS);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        #(200.0);
        reg_write(REG_EPOCH_LEN, 16);
    endtask

    // Judges one reset: pins since the window opened, then every stored word
    task automatic judge(input string phase, input int cut_sram, input int cut_address,
                         input logic [63:0] cut_value);
        string first;
        int    words;
        #(300.0);
        words = changed_words(cut_sram, cut_address, cut_value, first);
        if (pin_faults != 0) begin
            $display("FAIL  coef-reset  %s: %0d pin changes between clock edges, first %s", phase, pin_faults,
                     first_fault);
            faults++;
        end
        if (words != 0) begin
            $display("FAIL  coef-reset  %s: changed words %0d, first %s", phase, words, first);
            faults++;
        end
        if (pin_faults == 0 && words == 0)
            $display("PASS  coef-reset  %s: pins changed only at clock edges, every word kept", phase);
        pin_faults  = 0;
        first_fault = "";
    endtask

    // rst_core_n falls a fraction of a cycle after the edge that loads the
    // port registers with a write, before the edge that writes the word
    task automatic reset_in_write(input int slot, input int index, input real fraction);
        logic [63:0] value;
        string       phase;
        int          sram;
        int          address;
        bit [31:0]   rdata;
        bit          error;
        phase   = $sformatf("rst_core_n %0.2f cycles into the write of slot %0d word %0d", fraction, slot, index);
        sram    = word_sram(slot);
        address = word_address(slot, index);
        value   = word_value(slot, index, 1);
        reg_write(REG_COEF_ADDR, (slot << 7) | index);
        reg_write(REG_COEF_LO, value[31:0]);
        fork
            apb_access(1'b1, REG_COEF_HI, value[63:32], rdata, error);
            begin
                do
                    after_edge();
                while (!(sram == 0 ? dut.u_coef0.u_macro.A_WEN === 1'b1 : dut.u_coef1.u_macro.A_WEN === 1'b1));
                if ((sram == 0 ? dut.u_coef0.u_macro.A_ADDR : dut.u_coef1.u_macro.A_ADDR) !== 8'(address)) begin
                    $display("FAIL  coef-reset  %s: write went to another address", phase);
                    faults++;
                end
                #(fraction * 2.0 * CORE_HALF - SETTLE_NS);
                take_snapshot();
                rst_core_n = 1'b0;
            end
        join
        core_release();
        judge(phase, sram, address, value);
    endtask

    // Returns just after the edge that issues the first read of a fetch
    task automatic wait_fetch_start();
        logic reading;
        do begin
            reading = dut.u_coef0.u_macro.A_REN & dut.u_coef0.u_macro.A_MEN;
            after_edge();
        end while (reading !== 1'b0 || !(dut.u_coef0.u_macro.A_REN === 1'b1 && dut.u_coef0.u_macro.A_MEN === 1'b1));
    endtask

    // rst_core_n falls a fraction of a cycle after the edge that issues one
    // of the 32 reads of an epoch fetch
    task automatic reset_in_fetch(input int read, input real fraction);
        string phase;
        phase = $sformatf("rst_core_n %0.2f cycles after read %0d of an epoch fetch", fraction, read);
        wait_fetch_start();
        repeat (read)
            after_edge();
        if (dut.u_coef0.u_macro.A_REN !== 1'b1 || dut.u_coef1.u_macro.A_REN !== 1'b1) begin
            $display("FAIL  coef-reset  %s: the fetch is not reading", phase);
            faults++;
        end
        #(fraction * 2.0 * CORE_HALF - SETTLE_NS);
        take_snapshot();
        rst_core_n = 1'b0;
        core_release();
        judge(phase, -1, -1, 'x);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        real  fractions [4] = '{0.15, 0.4, 0.65, 0.9};
        int   reads [4]     = '{0, 7, 16, 31};
        int   loaded;
        logic [63:0] value;

        // Bring-up with samples flowing
        #(300.0);
        @(negedge clk_core) rst_core_n = 1'b1;
        @(negedge pclk)     presetn    = 1'b1;
        @(negedge clk_sys)  rst_sys_n  = 1'b1;
        @(negedge clk_adc)  rst_adc_n  = 1'b1;
        #(300.0);
        reg_write(REG_EPOCH_LEN, 16);

        // Entry 0 of every slot
        for (int slot = 0; slot < 4; slot++) begin
            reg_write(REG_COEF_ADDR, slot << 7);
            for (int index = 0; index < 16; index++) begin
                value = word_value(slot, index, 0);
                reg_write(REG_COEF_LO, value[31:0]);
                reg_write(REG_COEF_HI, value[63:32]);
            end
        end
        #(100.0);
        loaded = 0;
        for (int slot = 0; slot < 4; slot++) begin
            for (int index = 0; index < 16; index++) begin
                value = stored(word_sram(slot), word_address(slot, index));
                if (value[63:56] === 8'(slot) && value[55:48] === 8'(index))
                    loaded++;
            end
        end
        if (loaded != 64) begin
            $display("FAIL  coef-reset  %0d of 64 words found in the SRAMs after loading", loaded);
            faults++;
        end

        watching = 1'b1;
        for (int k = 0; k < 4; k++)
            reset_in_write(k, 3 + 4 * k, fractions[k]);
        for (int k = 0; k < 4; k++)
            reset_in_fetch(reads[k], fractions[(k + 1) % 4]);

        if (faults == 0)
            $display("PASS  coef-reset  summary: 8 core resets, SRAM pins and words kept");
        else
            $display("FAIL  coef-reset  summary: %0d faults", faults);
        $finish;
    end

endmodule
