// Run, strobe and evaluation control

module xeng_control (
    input  logic        clk,
    input  logic        rst_n,

    // Registers from the hclk side
    input  logic        ctrl_enable,
    input  logic        ctrl_eval_en,
    input  logic        ctrl_pause,
    input  logic [15:0] intlen,
    input  logic [15:0] epoch,
    input  logic [15:0] skychan,
    output logic [4:0]  status,

    // Strobe and router
    input  logic        blk_strobe,
    output logic        run,
    output logic        block_release,
    input  logic        first_taken,
    input  logic        router_quiet,

    // Evaluator
    output logic        eval_start,
    output logic [15:0] eval_block,
    output logic [15:0] eval_skychan,
    input  logic        eval_busy,
    input  logic        eval_done,
    input  logic        ph_valid,

    // Partitions
    output logic        ph_apply,
    output logic        cfg_enable,
    output logic [15:0] cfg_intlen,
    input  logic [3:0]  sts_set,
    input  logic [3:0]  sts_idle
);

    // Synchronize the control bits
    // ENABLE and EVAL_EN synchronize from 1 after rst_n, so a bit that is
    // still high from before the reset shows no rising edge.
    logic enable_seen;
    logic eval_en_seen;
    logic pause_seen;

    xeng_sync #(.RESET_VALUE(1'b1)) u_enable_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ctrl_enable),
        .sync_out (enable_seen)
    );

    xeng_sync #(.RESET_VALUE(1'b1)) u_eval_en_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ctrl_eval_en),
        .sync_out (eval_en_seen)
    );

    xeng_sync #(.RESET_VALUE(1'b0)) u_pause_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ctrl_pause),
        .sync_out (pause_seen)
    );

    // Detect edges
    // The previous values of ENABLE and EVAL_EN reset to 1, so after rst_n
    // neither acts before software has cleared it once.
    logic enable_last;
    logic eval_en_last;
    logic pause_last;
    logic enable_rise;
    logic enable_fall;
    logic eval_en_rise;
    logic eval_en_fall;
    logic pause_fall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_last  <= 1'b1;
            eval_en_last <= 1'b1;
            pause_last   <= 1'b0;
        end else begin
            enable_last  <= enable_seen;
            eval_en_last <= eval_en_seen;
            pause_last   <= pause_seen;
        end
    end

    assign enable_rise  = enable_seen && !enable_last;
    assign enable_fall  = !enable_seen && enable_last;
    assign eval_en_rise = eval_en_seen && !eval_en_last;
    assign eval_en_fall = !eval_en_seen && eval_en_last;
    assign pause_fall   = !pause_seen && pause_last;

    // Sample partition status
    logic [3:0] sts_set_q;
    logic [3:0] sts_idle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_set_q  <= 4'd0;
            sts_idle_q <= 4'd0;
        end else begin
            sts_set_q  <= sts_set;
            sts_idle_q <= sts_idle;
        end
    end

    // Start and stop
    typedef enum logic [1:0] {
        Stopped,
        Running,
        Stopping
    } run_state_t;

    run_state_t run_state;
    logic       restart;
    logic       running;
    logic       start_run;
    logic       strobe_error;

    assign start_run = run_state == Stopped && (enable_rise || restart);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state  <= Stopped;
            restart    <= 1'b0;
            running    <= 1'b0;
            run        <= 1'b0;
            cfg_enable <= 1'b0;
            cfg_intlen <= 16'd3;
        end else begin
            // Remember an ENABLE rise during a stop
            if (enable_fall || start_run) begin
                restart <= 1'b0;
            end else if (enable_rise) begin
                restart <= 1'b1;
            end
            case (run_state)
                Stopped: begin
                    if (start_run) begin
                        cfg_intlen <= (intlen < 16'd3) ? 16'd3 : intlen;
                        cfg_enable <= 1'b1;
                        running    <= 1'b1;
                        run        <= 1'b1;
                        run_state  <= Running;
                    end
                end
                Running: begin
                    if (enable_fall) begin
                        run       <= 1'b0;
                        run_state <= Stopping;
                    end
                end
                Stopping: begin
                    if (router_quiet && &sts_idle_q) begin
                        cfg_enable <= 1'b0;
                        running    <= 1'b0;
                        run_state  <= Stopped;
                    end
                end
                default: begin
                    run_state <= Stopped;
                end
            endcase
        end
    end

    // Register the strobe at the port
    logic strobe_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= blk_strobe;
        end
    end

    // Take strobes and track the phase sets
    logic        eval_on;
    logic        set_ready;
    logic        eval_request;
    logic        armed_set;
    logic        arm_pending;
    logic        paused_idle;
    logic [15:0] block_number;
    logic        pending;
    logic        take;
    logic        ignored;
    logic        apply;
    logic        launch;
    logic        idle_switch;
    logic        idle_switch_sent;

    assign pending = block_release && !first_taken;
    assign take    = strobe_q && !pending;
    assign ignored = strobe_q && pending;
    assign apply   = take && eval_on && !pause_seen && set_ready;
    assign launch  = eval_request && eval_on && !pause_seen && !arm_pending && !eval_busy
                     && !eval_start;

    // Change sets at once while stopped
    // A stopped design holds no word ahead of the ramp stages, so an armed set
    // can come into use before its block's first word. The idle set is then
    // free for the next evaluation, which would otherwise wait for that word.
    assign idle_switch = arm_pending && run_state == Stopped && !idle_switch_sent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_release <= 1'b0;
            ph_apply      <= 1'b0;
            strobe_error  <= 1'b0;
            armed_set     <= 1'b0;
            arm_pending   <= 1'b0;
            idle_switch_sent <= 1'b0;
        end else begin
            ph_apply <= apply || idle_switch;

            if (take) begin
                block_release <= 1'b1;
            end else if (first_taken) begin
                block_release <= 1'b0;
            end

            if (ignored || (take && eval_on && !apply)) begin
                strobe_error <= 1'b1;
            end else if (start_run) begin
                strobe_error <= 1'b0;
            end

            if (apply) begin
                armed_set   <= !armed_set;
                arm_pending <= 1'b1;
            end else if (sts_set_q == {4{armed_set}}) begin
                arm_pending <= 1'b0;
            end

            if (!arm_pending) begin
                idle_switch_sent <= 1'b0;
            end else if (idle_switch) begin
                idle_switch_sent <= 1'b1;
            end
        end
    end

    // Request and start evaluations
    // A request raised while an evaluation runs makes that evaluation stale,
    // so its end does not raise set_ready and the request starts a new one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_on      <= 1'b0;
            set_ready    <= 1'b0;
            eval_request <= 1'b0;
            eval_start   <= 1'b0;
            block_number <= 16'd0;
            eval_skychan <= 16'd0;
            eval_block   <= 16'd0;
            paused_idle  <= 1'b0;
        end else begin
            eval_start <= launch;
            if (launch) begin
                eval_request <= 1'b0;
                eval_block   <= block_number;
            end

            if (eval_done && eval_on && !eval_request) begin
                set_ready <= 1'b1;
            end

            if (take && eval_on) begin
                block_number <= block_number + 16'd1;
                set_ready    <= 1'b0;
                eval_request <= 1'b1;
            end

            if (pause_fall && eval_on && !launch) begin
                set_ready    <= 1'b0;
                eval_request <= 1'b1;
            end

            if (eval_en_rise) begin
                eval_on      <= 1'b1;
                block_number <= epoch;
                eval_skychan <= skychan;
                set_ready    <= 1'b0;
                eval_request <= 1'b1;
            end else if (eval_en_fall) begin
                eval_on      <= 1'b0;
                set_ready    <= 1'b0;
                eval_request <= 1'b0;
            end

            paused_idle <= pause_seen && !eval_busy && !eval_start;
        end
    end

    assign status = {strobe_error, set_ready, paused_idle, eval_on, running};

    // Check the phase set rules
    assert property (@(posedge clk) !rst_n || !ph_apply || !eval_busy);
    assert property (@(posedge clk) !rst_n || !apply || !arm_pending);
    assert property (@(posedge clk) !rst_n || !ph_valid || !arm_pending);
    assert property (@(posedge clk) !rst_n || !eval_start || !eval_busy);

endmodule
