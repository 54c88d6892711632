// Phase parameter sets

module xpart_phase_sets (
    input  logic             clk,
    input  logic             store_clk,
    input  logic             rst_n,
    input  logic             load_valid,
    input  logic [3:0]       load_addr,
    input  logic [31:0]      load_data,
    input  logic             apply,
    input  logic             group_valid,
    input  logic             group_marked,
    input  logic [1:0]       group_index,
    output logic [3:0][15:0] slope,
    output logic [3:0][15:0] offset,
    output logic             in_use,
    output logic             load_pending
);

    logic [31:0] entry [2][16];
    logic        load_valid_q;
    logic [3:0]  load_addr_q;
    logic [31:0] load_data_q;
    logic        pending;
    logic        switch_now;
    logic        use_set;

    // An apply while a set is armed switches at once; the top sends it only
    // while no word is ahead of the ramp stage.
    assign switch_now   = pending && ((group_valid && group_marked) || apply);
    assign use_set      = in_use ^ switch_now;
    assign load_pending = load_valid_q;

    // Capture the load port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid_q <= 1'b0;
        end else begin
            load_valid_q <= load_valid;
        end
    end

    always_ff @(posedge clk) begin
        load_addr_q <= load_addr;
        load_data_q <= load_data;
    end

    // Arm and switch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use  <= 1'b0;
            pending <= 1'b0;
        end else begin
            in_use  <= use_set;
            pending <= pending ? !switch_now : apply;
        end
    end

    // Load the idle set
    // Both sets clear to zero phase on reset, so blocks run unrotated until
    // a set is loaded and applied.
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int set = 0; set < 2; set++) begin
                for (int input_index = 0; input_index < 16; input_index++) begin
                    entry[set][input_index] <= '0;
                end
            end
        end else if (load_valid_q) begin
            entry[!in_use][load_addr_q] <= load_data_q;
        end
    end

    // Read the group from both sets
    // The set select comes last because it fans out to every bit.
    logic [31:0] choice_0;
    logic [31:0] choice_1;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            choice_0  = entry[0][{group_index, 2'(i)}];
            choice_1  = entry[1][{group_index, 2'(i)}];
            offset[i] = use_set ? choice_1[15:0] : choice_0[15:0];
            slope[i]  = use_set ? choice_1[31:16] : choice_0[31:16];
        end
    end

    // Check switching and arming
    assert property (@(posedge clk)
        !rst_n || (in_use == $past(in_use)) || $past(group_valid && group_marked) || $past(apply));
    assert property (@(posedge clk) !rst_n || !(apply && group_valid && group_marked && pending));
    assert property (@(posedge clk) !rst_n || !load_valid || !pending);

endmodule
