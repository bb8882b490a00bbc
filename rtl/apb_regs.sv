// =============================================================================
// apb_regs.sv : APB register block and clock crossings
// =============================================================================

module apb_regs (
    input  logic        pclk,
    input  logic        pclk_rst_n,
    input  logic        fclk,
    input  logic        fclk_rst_n,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic [31:0] status_flags,
    output logic        cfg_inject_en,
    output logic [7:0]  cfg_error_inject,
    output logic [31:0] cfg_clear
);

    localparam logic [31:0] ID_VALUE = 32'h534B_5246;

    logic [9:0]  word;
    logic        hit_id;
    logic        hit_ctrl;
    logic        hit_status;
    logic [2:0]  status_index;
    logic        mapped;
    logic        access_done;
    logic        capture;
    logic [31:0] read_data;
    logic        ctrl_inject_en;
    logic [7:0]  ctrl_error_inject;
    logic [31:0] flags_pclk;
    logic [7:0]  clear_write;
    logic [7:0]  clear_busy;

    // =========================================================================
    // APB access
    // =========================================================================

    assign pready = pclk_rst_n;

    // Address decode
    assign word         = paddr[11:2];
    assign hit_id       = (word == 10'd0);
    assign hit_ctrl     = (word == 10'd1);
    assign hit_status   = (word[9:3] == 7'd1);
    assign status_index = word[2:0];
    assign mapped       = hit_id || hit_ctrl || hit_status;

    assign access_done  = psel && penable && pready;

    // Read mux
    always_comb begin
        read_data = 32'd0;
        if (hit_id) begin
            read_data = ID_VALUE;
        end
        if (hit_ctrl) begin
            read_data[0]    = ctrl_inject_en;
            read_data[15:8] = ctrl_error_inject;
        end
        if (hit_status) begin
            read_data[3:0] = flags_pclk[status_index * 4 +: 4];
            read_data[8]   = clear_busy[status_index];
        end
    end

    // Read data and error carry no reset. They load in every selected cycle
    // up to the completing one, so an access held over a pclk reset returns
    // the register values after the reset rather than zero.
    assign capture = psel && !access_done;

    always_ff @(posedge pclk) begin
        prdata  <= capture ? read_data : 32'd0;
        pslverr <= capture && !mapped;
    end

    // =========================================================================
    // CTRL
    // =========================================================================

    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            ctrl_inject_en    <= 1'b1;
            ctrl_error_inject <= 8'd0;
        end else if (access_done && pwrite && hit_ctrl) begin
            ctrl_inject_en    <= pwdata[0];
            ctrl_error_inject <= pwdata[15:8];
        end
    end

    sync_2ff u_inject_en_sync (
        .clk (fclk),
        .d   (ctrl_inject_en),
        .q   (cfg_inject_en)
    );

    for (genvar k = 0; k < 8; k++) begin : g_error_inject
        sync_2ff u_error_inject_sync (
            .clk (fclk),
            .d   (ctrl_error_inject[k]),
            .q   (cfg_error_inject[k])
        );
    end

    // =========================================================================
    // STATUS
    // =========================================================================

    for (genvar i = 0; i < 32; i++) begin : g_flag
        sync_2ff u_flag_sync (
            .clk (pclk),
            .d   (status_flags[i]),
            .q   (flags_pclk[i])
        );
    end

    for (genvar k = 0; k < 8; k++) begin : g_clear
        assign clear_write[k] = access_done && pwrite && hit_status && (status_index == 3'(k));

        clear_handshake u_clear_handshake (
            .pclk        (pclk),
            .pclk_rst_n  (pclk_rst_n),
            .fclk        (fclk),
            .fclk_rst_n  (fclk_rst_n),
            .write_valid (clear_write[k]),
            .write_mask  (pwdata[3:0]),
            .busy        (clear_busy[k]),
            .clear       (cfg_clear[k * 4 +: 4])
        );
    end

endmodule
