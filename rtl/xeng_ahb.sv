// AHB-Lite slave and register file

module xeng_ahb (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // Registers
    output logic        ctrl_enable,
    output logic        ctrl_eval_en,
    output logic        ctrl_pause,
    output logic [15:0] intlen,
    output logic [15:0] epoch,
    output logic [15:0] skychan,
    input  logic [4:0]  status_clk,

    // Coefficient window
    output logic        coef_start,
    output logic [5:0]  coef_word,
    output logic        coef_upper,
    output logic        coef_write,
    output logic [31:0] coef_wdata,
    input  logic        coef_idle,
    input  logic        coef_done,
    input  logic [31:0] coef_rdata
);

    typedef enum logic [2:0] {
        Ready,
        ErrorFirst,
        ErrorSecond,
        CoefStart,
        CoefWait
    } state_t;

    typedef enum logic [2:0] {
        SelectNone,
        SelectCtrl,
        SelectStatus,
        SelectIntlen,
        SelectEpoch,
        SelectSkychan,
        SelectCoef
    } select_t;

    state_t  state;
    select_t select;
    logic    data_write;

    // Decode the address phase
    logic    transfer;
    logic    word_size;
    select_t decoded;

    assign transfer  = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
    assign word_size = hsize == 3'b010;

    always_comb begin
        if (haddr[11:9] == 3'b010) begin
            decoded = SelectCoef;
        end else begin
            case (haddr)
                12'h000: decoded = SelectCtrl;
                12'h004: decoded = SelectStatus;
                12'h008: decoded = SelectIntlen;
                12'h00C: decoded = SelectEpoch;
                12'h010: decoded = SelectSkychan;
                default: decoded = SelectNone;
            endcase
        end
    end

    // Sequence the data phase
    assign coef_start = state == CoefStart && coef_idle;
    assign coef_wdata = hwdata;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state      <= Ready;
            select     <= SelectNone;
            data_write <= 1'b0;
            hreadyout  <= 1'b1;
            hresp      <= 1'b0;
        end else begin
            case (state)
                ErrorFirst: begin
                    hreadyout <= 1'b1;
                    state     <= ErrorSecond;
                end
                CoefStart: begin
                    if (coef_idle) begin
                        state <= CoefWait;
                    end
                end
                CoefWait: begin
                    if (coef_done) begin
                        hreadyout <= 1'b1;
                        state     <= Ready;
                    end
                end
                default: begin
                    hresp      <= 1'b0;
                    select     <= SelectNone;
                    data_write <= 1'b0;
                    state      <= Ready;
                    if (transfer && !word_size) begin
                        hreadyout <= 1'b0;
                        hresp     <= 1'b1;
                        state     <= ErrorFirst;
                    end else if (transfer) begin
                        select     <= decoded;
                        data_write <= hwrite;
                        if (decoded == SelectCoef) begin
                            hreadyout <= 1'b0;
                            state     <= CoefStart;
                        end
                    end
                end
            endcase
        end
    end

    // Hold the coefficient address
    always_ff @(posedge hclk) begin
        if (state != CoefStart && state != CoefWait && transfer) begin
            coef_word  <= haddr[8:3];
            coef_upper <= haddr[2];
            coef_write <= hwrite;
        end
    end

    // Write registers at the end of the data phase
    logic register_write;

    assign register_write = state == Ready && data_write;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ctrl_enable  <= 1'b0;
            ctrl_eval_en <= 1'b0;
            ctrl_pause   <= 1'b0;
            intlen       <= 16'd3;
            epoch        <= 16'd0;
            skychan      <= 16'd0;
        end else if (register_write) begin
            case (select)
                SelectCtrl: begin
                    ctrl_enable  <= hwdata[0];
                    ctrl_eval_en <= hwdata[1];
                    ctrl_pause   <= hwdata[2];
                end
                SelectIntlen:  intlen  <= hwdata[15:0];
                SelectEpoch:   epoch   <= hwdata[15:0];
                SelectSkychan: skychan <= hwdata[15:0];
                default: begin
                end
            endcase
        end
    end

    // Synchronize the status bits
    logic [4:0] status;

    for (genvar b = 0; b < 5; b++) begin : g_status_sync
        xeng_sync #(.RESET_VALUE(1'b0)) u_sync (
            .clk      (hclk),
            .rst_n    (hresetn),
            .async_in (status_clk[b]),
            .sync_out (status[b])
        );
    end

    // Return read data
    always_comb begin
        case (select)
            SelectCtrl:    hrdata = {29'd0, ctrl_pause, ctrl_eval_en, ctrl_enable};
            SelectStatus:  hrdata = {27'd0, status};
            SelectIntlen:  hrdata = {16'd0, intlen};
            SelectEpoch:   hrdata = {16'd0, epoch};
            SelectSkychan: hrdata = {16'd0, skychan};
            SelectCoef:    hrdata = coef_rdata;
            default:       hrdata = 32'd0;
        endcase
    end

endmodule
