// ----------------------------------------------------------------------------
// enable_probe.sv
// Enable duty of every register group and clock gate
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Counter of enabled cycles
// ----------------------------------------------------------------------------
// NAMES holds one word for each enable bit, the first word for the most
// significant bit. Every rising clock edge with the reset released counts as
// a cycle, and an enable that is unknown there is counted apart, so that it
// is never taken for a closed gate. The shortest time between two edges
// tells the clock domain.
module enable_tally #(
    parameter int    WIDTH = 1,
    parameter string LABEL = "ENABLE",
    parameter string NAMES = ""
) (
    input logic             clk,
    input logic             rst_n,
    input logic [WIDTH-1:0] enable
);

    longint cycles;
    longint enabled [WIDTH];
    longint unknown [WIDTH];
    string  names [$];
    realtime last_edge;
    realtime period;

    function automatic void split_names();
        string word;
        word = "";
        for (int i = 0; i < NAMES.len(); i++) begin
            if (NAMES[i] == " ") begin
                if (word.len() > 0)
                    names.push_back(word);
                word = "";
            end else begin
                word = {word, string'(NAMES[i])};
            end
        end
        if (word.len() > 0)
            names.push_back(word);
    endfunction

    initial begin
        cycles    = 0;
        last_edge = -1.0;
        period    = 0.0;
        foreach (enabled[k]) begin
            enabled[k] = 0;
            unknown[k] = 0;
        end
        split_names();
        if (names.size() != WIDTH)
            $fatal(1, "%m: %0d names for %0d enable bits", names.size(), WIDTH);
    end

    always @(posedge clk) begin
        if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period))
            period = $realtime - last_edge;
        last_edge = $realtime;
        if (rst_n === 1'b1) begin
            cycles++;
            for (int k = 0; k < WIDTH; k++) begin
                case (enable[WIDTH - 1 - k])
                    1'b1:    enabled[k]++;
                    1'b0:    ;
                    default: unknown[k]++;
                endcase
            end
        end
    end

    final begin
        for (int k = 0; k < WIDTH; k++)
            $display("%s %m %s %0d %0d %0d %0.3f", LABEL, names[k], enabled[k], unknown[k], cycles, period);
    end

endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
// Every cycle of the ungated clock counts, reset or not.
bind roc_clock_gate enable_tally #(
    .WIDTH (2),
    .LABEL ("GATE"),
    .NAMES ("enable test_enable")
) u_gate_tally (.clk(clk), .rst_n(1'b1), .enable({enable, test_enable}));

// ----------------------------------------------------------------------------
// Library blocks
// ----------------------------------------------------------------------------
bind roc_reset_sync enable_tally #(
    .WIDTH (1),
    .NAMES ("stage1+stage2")
) u_enable_tally (.clk(clk), .rst_n(rst_n_in), .enable(1'b1));

bind roc_sync2 enable_tally #(
    .WIDTH (1),
    .NAMES ("stage1+q")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable(1'b1));

bind roc_sync3 enable_tally #(
    .WIDTH (1),
    .NAMES ("stage1+stage2+q")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable(1'b1));

// ----------------------------------------------------------------------------
// Slot partition
// ----------------------------------------------------------------------------
bind roc_slot enable_tally #(
    .WIDTH (2),
    .NAMES ({"smp_valid_q+smp_epoch_start_q+coef_valid_q+ctl_start_q+ctl_stop_q+drn_ready_q ",
             "cfg_slot_q+cfg_prn_q+cfg_interval_q+cfg_bin_step_q+smp_i_q+smp_q_q+coef_index_q+coef_data_q"})
) u_enable_tally (.clk(clk), .rst_n(reset_n), .enable(2'b11));

bind slot_ctrl enable_tally #(
    .WIDTH (10),
    .NAMES ({"active running closing position front_first+front_last front_busy front_count use_start ",
             "ready+idle+first+drop_valid drop_count+late_pending"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    stop | start & ~active,
    stop | run_init,
    stop | closing & ~front_busy & ~map_busy,
    accept | closing & ~front_busy & ~map_busy,
    accept,
    accept | take,
    accept | front_busy & (front_count != READY_CYCLE),
    1'b1,
    1'b1,
    discard | late | late_pending
}));

// The ring is written on every edge, from ring_next, which holds an element
// unless the ring rotates or a coefficient word is written to it. Synthesis
// builds that hold as an enable, so the hold condition is counted.
bind slot_model enable_tally #(
    .WIDTH (18),
    .NAMES ({"stepping+step_count carry ",
             "ring[15] ring[14] ring[13] ring[12] ring[11] ring[10] ring[9] ring[8] ",
             "ring[7] ring[6] ring[5] ring[4] ring[3] ring[2] ring[1] ring[0]"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    step_start | stepping,
    1'b1,
    {16{rotate}} | {16{coef_valid}} & (16'd1 << coef_index)
}));

bind slot_carrier enable_tally #(
    .WIDTH (9),
    .NAMES ({"front_i+front_q nco_active+nco_count mix_valid freq_specular increment phase ",
             "product_ic+product_qs+product_qc+product_is front_mix_i+front_mix_q mix_i+mix_q"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    accept,
    use_start | nco_active,
    1'b1,
    use_start,
    1'b1,
    run_init | nco_active,
    1'b1,
    mix_valid,
    take
}));

bind slot_code enable_tally #(
    .WIDTH (8),
    .NAMES ({"fold_step+chip_step power_active+power_count sum_direct+sum_specular ",
             "index_direct+index_specular ",
             "power_g1_direct+power_g2_direct+power_g1_specular+power_g2_specular ",
             "g2_outputs line_direct+line_specular taps_direct+taps_specular"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    1'b1,
    fold_step | power_active,
    use_start,
    fold_step | power_active,
    fold_step | power_active,
    1'b1,
    run_init | chip_step,
    take
}));

bind slot_direct enable_tally #(
    .WIDTH (4),
    .NAMES ("acc_i+acc_q held[2] held[1] held[0]")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    step,
    {3{hold}} & (3'd1 << hold_entry)
}));

bind slot_map enable_tally #(
    .WIDTH (11),
    .NAMES ({"running+count first+last+pass_bank pass_length pass_valid pass_cycles a_enable ",
             "a_address a_capture+b_capture addend_i+addend_q b_enable+b_write+b_read b_address+b_data"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    take | running,
    take,
    running & (count >= 7'd1) & (count <= 7'd64),
    1'b1,
    running & (count == 7'd65),
    1'b1,
    1'b1,
    1'b1,
    1'b1,
    1'b1,
    1'b1
}));

bind slot_drain enable_tally #(
    .WIDTH (29),
    .NAMES ({"bank+write_entry read_entry waiting+overrun sequence_number+first_interval+overrun_flag ",
             "info[2] info[1] info[0] active+word tag_valid tag_kind+tag_macro+tag_lag+tag_last ",
             "fifo[15] fifo[14] fifo[13] fifo[12] fifo[11] fifo[10] fifo[9] fifo[8] ",
             "fifo[7] fifo[6] fifo[5] fifo[4] fifo[3] fifo[2] fifo[1] fifo[0] ",
             "fifo_write fifo_read+out_data+out_last fifo_count+out_valid"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    enqueue,
    bank_done,
    1'b1,
    run_init | close,
    {3{enqueue}} & (3'd1 << write_entry),
    ~active | issue,
    1'b1,
    1'b1,
    {16{push}} & (16'd1 << fifo_write),
    push,
    pop,
    1'b1
}));

// ----------------------------------------------------------------------------
// Top level, sample front
// ----------------------------------------------------------------------------
bind roc_adc_capture enable_tally #(
    .WIDTH (1),
    .NAMES ("sample_i+sample_q")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable(1'b1));

bind roc_cic enable_tally #(
    .WIDTH (3),
    .NAMES ({"decimation_count integrator1+integrator2+integrator3+integrator4+integrator5 ",
             "comb1_prev+comb2_prev+comb3_prev+comb4_prev+comb5_prev"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({1'b1, 1'b1, decimate}));

bind roc_sample_cdc enable_tally #(
    .WIDTH (2),
    .NAMES ("request_toggle held_i+held_q")
) u_adc_tally (.clk(clk_adc), .rst_n(rst_adc_n), .enable({launch, launch}));

bind roc_sample_cdc enable_tally #(
    .WIDTH (3),
    .NAMES ("settle_count request_prev+out_valid out_i+out_q")
) u_core_tally (.clk(clk_core), .rst_n(rst_core_n), .enable({!settle_count[2], 1'b1, take}));

bind roc_sample_bcast enable_tally #(
    .WIDTH (4),
    .NAMES ("started+sample_idx epoch_num+fetch_entry smp_valid+smp_epoch_start smp_i+smp_q")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    in_valid,
    in_valid & started & new_epoch,
    1'b1,
    in_valid
}));

// ----------------------------------------------------------------------------
// Top level, register access
// ----------------------------------------------------------------------------
bind roc_apb_slave enable_tally #(
    .WIDTH (3),
    .NAMES ("state apb_ready+apb_slverr apb_rdata")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    (state == IDLE) & apb_sel & link_settled | (state == WAIT) & (response | !core_running)
        | (state != IDLE) & (state != WAIT),
    (state == IDLE) & apb_sel & link_settled & !core_running | (state == WAIT) & (response | !core_running)
        | (state == DONE),
    (state == IDLE) & apb_sel & link_settled & !core_running | (state == WAIT) & (response | !core_running)
}));

bind roc_reg_bridge enable_tally #(
    .WIDTH (4),
    .NAMES ("request_toggle held_addr+held_write+held_wdata ack_prev apb_settle_count")
) u_apb_tally (.clk(pclk), .rst_n(rst_apb_n), .enable({request, request, 1'b1, !apb_settle_count[2]}));

bind roc_reg_bridge enable_tally #(
    .WIDTH (7),
    .NAMES ("cmd_valid request_prev core_settle_count busy answer_pending ack_toggle cmd_addr+cmd_write+cmd_wdata")
) u_core_tally (.clk(clk_core), .rst_n(rst_core_n), .enable({
    1'b1,
    core_blocked | take,
    !core_settle_count[2],
    take | rsp_valid,
    take | rsp_valid | !apb_running,
    rsp_valid & answer_pending & apb_running,
    take
}));

bind roc_regs enable_tally #(
    .WIDTH (10),
    .NAMES ({"epoch_len coef_write_slot coef_write_index coef_lo coef_hi slot_run scratch ",
             "coef_write_request rsp_valid rsp_rdata+rsp_slverr"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    global_write & (reg_index == REG_EPOCH_LEN),
    global_write & (reg_index == REG_COEF_ADDR),
    global_write & ((reg_index == REG_COEF_ADDR) | (reg_index == REG_COEF_HI) & !coef_in_range)
        | !global_write & coef_write_done,
    global_write & (reg_index == REG_COEF_LO),
    global_write & (reg_index == REG_COEF_HI),
    global_write & (reg_index == REG_SLOT_RUN),
    global_write & (reg_index == REG_SCRATCH),
    coef_store_word | coef_write_done,
    1'b1,
    cmd_valid
}));

bind roc_slot_regs enable_tally #(
    .WIDTH (6),
    .NAMES ("cfg_prn cfg_interval cfg_bin_step pass_max restart_max start_epoch")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    write_enable & cfg_unlocked & (reg_index == REG_CFG_PRN),
    write_enable & cfg_unlocked & (reg_index == REG_CFG_INTERVAL),
    write_enable & cfg_unlocked & (reg_index == REG_CFG_BIN_STEP),
    write_enable & (reg_index == REG_PASS_MAX) | pass_valid & (pass_cycles > pass_max),
    write_enable & (reg_index == REG_RESTART_MAX) | restart_done & (restart_cycles > restart_max),
    first
}));

// The upper half loads only on a carry out of the lower half.
bind roc_sticky_count enable_tally #(
    .WIDTH (2),
    .NAMES ("count[15:0] count[31:16]")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({clear | add, clear | add & low_sum[16]}));

// ----------------------------------------------------------------------------
// Top level, slot control and status
// ----------------------------------------------------------------------------
bind roc_slot_run enable_tally #(
    .WIDTH (8),
    .NAMES ("state wait_count gate_enable slot_release ctl_start+ctl_stop run_prev+restart_done counting restart_cycles")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    (state == OFF) & run | (state == OPEN) & (wait_count == 4'd2) | (state == WAIT_READY) & slot_ready
        | (state == RUN) & !run | (state == STOP) & (wait_count == STOP_GUARD) & slot_idle
        | (state == CLOSE) | (state > CLOSE),
    (state == OFF) & run | (state == OPEN) | (state == WAIT_READY) & slot_ready | (state == RUN) & !run
        | (state == STOP) & (wait_count != STOP_GUARD),
    (state == OFF) & run | (state == STOP) & (wait_count == STOP_GUARD) & slot_idle,
    (state == OPEN) & (wait_count == 4'd2) | (state == CLOSE),
    1'b1,
    1'b1,
    run & !run_prev | counting & (state == WAIT_READY) & slot_ready,
    run & !run_prev | counting & !((state == WAIT_READY) & slot_ready) & (restart_cycles != 8'hFF)
}));

bind roc_slot_sts enable_tally #(
    .WIDTH (2),
    .NAMES ("ready+active+idle+first+overrun+drop_valid+pass_valid drop_count+pass_cycles")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable(2'b11));

// ----------------------------------------------------------------------------
// Top level, coefficients, drain and through bus
// ----------------------------------------------------------------------------
bind roc_coef_store enable_tally #(
    .WIDTH (9),
    .NAMES ({"fetch_active+fetch_count+entry write_done mem_enable+mem_write+mem_read ",
             "mem_address[1] mem_address[0] read_valid+read_tag read_capture coef_valid coef_index+coef_data"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    fetch_issue,
    1'b1,
    1'b1,
    fetch_issue | write_issue & write_sram,
    fetch_issue | write_issue & !write_sram,
    1'b1,
    1'b1,
    1'b1,
    read_valid[2]
}));

bind roc_drain_arb enable_tally #(
    .WIDTH (51),
    .NAMES ({"in_valid in_word ",
             "buffer[3][7] buffer[3][6] buffer[3][5] buffer[3][4] buffer[3][3] buffer[3][2] buffer[3][1] buffer[3][0] ",
             "buffer[2][7] buffer[2][6] buffer[2][5] buffer[2][4] buffer[2][3] buffer[2][2] buffer[2][1] buffer[2][0] ",
             "buffer[1][7] buffer[1][6] buffer[1][5] buffer[1][4] buffer[1][3] buffer[1][2] buffer[1][1] buffer[1][0] ",
             "buffer[0][7] buffer[0][6] buffer[0][5] buffer[0][4] buffer[0][3] buffer[0][2] buffer[0][1] buffer[0][0] ",
             "write_pointer[3] write_pointer[2] write_pointer[1] write_pointer[0] ",
             "read_pointer[3] read_pointer[2] read_pointer[1] read_pointer[0] ",
             "fill+drn_ready granted grant burst_count last_served ",
             "res_tvalid res_tdata+res_tid+res_tlast skid_valid skid_word"})
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable({
    1'b1,
    1'b1,
    {8{in_valid[3]}} & (8'd1 << write_pointer[3]),
    {8{in_valid[2]}} & (8'd1 << write_pointer[2]),
    {8{in_valid[1]}} & (8'd1 << write_pointer[1]),
    {8{in_valid[0]}} & (8'd1 << write_pointer[0]),
    in_valid,
    pop,
    1'b1,
    !granted & candidate_found | granted & !buffered[grant]
        | take & (head[32] | (burst_count == 4'(BURST_WORDS - 1))),
    !granted & candidate_found,
    !granted & candidate_found | take,
    granted & !buffered[grant] | take & (head[32] | (burst_count == 4'(BURST_WORDS - 1))),
    output_free,
    output_free & (skid_valid | take),
    output_free & skid_valid | !output_free & take,
    !output_free & take
}));

bind roc_thru_bus enable_tally #(
    .WIDTH (2),
    .NAMES ("stage1_valid+stage2_valid stage1_data+stage1_be+stage2_data+stage2_be")
) u_enable_tally (.clk(clk), .rst_n(rst_n), .enable(2'b11));
