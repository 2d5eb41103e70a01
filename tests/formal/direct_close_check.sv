// ----------------------------------------------------------------------------
// direct_close_check.sv
// Proof that no interval closes just after a direct-lag step
// ----------------------------------------------------------------------------

module direct_close_check (
    input logic        clk,
    input logic        rst_n,
    input logic        sample_valid,
    input logic        epoch_start,
    input logic        start,
    input logic        stop,
    input logic [15:0] interval,
    input logic        drain_idle,
    input logic        discard,
    input logic [15:0] discard_count,
    input logic [1:0]  bank,
    input logic [44:0] mix_i_bits,
    input logic [44:0] mix_q_bits,
    input logic [31:0] taps,
    input logic        drain_a,
    input logic        drain_b,
    input logic        drain_macro,
    input logic [7:0]  drain_address,
    input logic [63:0] a_data_bits,
    input logic [63:0] b_read_data_bits
);

    localparam int DIRECT_LAGS = 4;

    // free map inputs
    logic signed [8:0] mix_i [5];
    logic signed [8:0] mix_q [5];
    logic [31:0]       a_data [2];
    logic [31:0]       b_read_data [2];

    for (genvar k = 0; k < 5; k++) begin : g_mix
        assign mix_i[k] = mix_i_bits[9 * k +: 9];
        assign mix_q[k] = mix_q_bits[9 * k +: 9];
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro
        assign a_data[m]      = a_data_bits[32 * m +: 32];
        assign b_read_data[m] = b_read_data_bits[32 * m +: 32];
    end

    // run control and map pass, wired as in roc_slot
    logic        accept;
    logic        run_init;
    logic        use_start;
    logic        front_ready;
    logic        front_first;
    logic        front_last;
    logic        stop_close;
    logic [15:0] stop_count;
    logic        ready;
    logic        active;
    logic        idle;
    logic        first_status;
    logic        drop_valid;
    logic [15:0] drop_count;
    logic        take;
    logic        map_busy;

    slot_ctrl u_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .sample_valid  (sample_valid),
        .epoch_start   (epoch_start),
        .start         (start),
        .stop          (stop),
        .interval      (interval),
        .take          (take),
        .map_busy      (map_busy),
        .drain_idle    (drain_idle),
        .discard       (discard),
        .discard_count (discard_count),
        .accept        (accept),
        .run_init      (run_init),
        .use_start     (use_start),
        .front_ready   (front_ready),
        .front_first   (front_first),
        .front_last    (front_last),
        .stop_close    (stop_close),
        .stop_count    (stop_count),
        .ready         (ready),
        .active        (active),
        .idle          (idle),
        .first         (first_status),
        .drop_valid    (drop_valid),
        .drop_count    (drop_count)
    );

    logic                           map_first;
    logic                           direct_step;
    logic [$clog2(DIRECT_LAGS)-1:0] direct_lag;
    logic                           map_close;
    logic                           pass_valid;
    logic [7:0]                     pass_cycles;
    logic                           a_free;
    logic                           b_free;
    logic [1:0]                     a_enable;
    logic [7:0]                     a_address [2];
    logic [1:0]                     b_enable;
    logic [1:0]                     b_write;
    logic [1:0]                     b_read;
    logic [7:0]                     b_address [2];
    logic [31:0]                    b_data [2];
    logic [31:0]                    a_capture [2];
    logic [31:0]                    b_capture [2];

    slot_map #(
        .DIRECT_LAGS (DIRECT_LAGS)
    ) u_map (
        .clk           (clk),
        .rst_n         (rst_n),
        .front_ready   (front_ready),
        .front_first   (front_first),
        .front_last    (front_last),
        .bank          (bank),
        .mix_i         (mix_i),
        .mix_q         (mix_q),
        .taps          (taps),
        .take          (take),
        .busy          (map_busy),
        .first         (map_first),
        .direct_step   (direct_step),
        .direct_lag    (direct_lag),
        .close         (map_close),
        .pass_valid    (pass_valid),
        .pass_cycles   (pass_cycles),
        .a_free        (a_free),
        .b_free        (b_free),
        .drain_a       (drain_a),
        .drain_b       (drain_b),
        .drain_macro   (drain_macro),
        .drain_address (drain_address),
        .a_enable      (a_enable),
        .a_address     (a_address),
        .a_data        (a_data),
        .b_enable      (b_enable),
        .b_write       (b_write),
        .b_read        (b_read),
        .b_address     (b_address),
        .b_data        (b_data),
        .b_read_data   (b_read_data),
        .a_capture     (a_capture),
        .b_capture     (b_capture)
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // step in one cycle, close in the next
    logic step_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_before <= 1'b0;
        end else begin
            step_before <= direct_step;
        end
    end

    always_comb begin
        if (started) begin
            assert (!(step_before && (map_close || stop_close)));
        end
    end

endmodule
