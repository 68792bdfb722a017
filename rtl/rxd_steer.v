// ----------------------------------------------------------------------------
// rxd_steer.v : header steering, lane collision and update slot
// ----------------------------------------------------------------------------

module rxd_steer #(
    parameter PIPES      = 4,
    parameter TC_BANKS   = 4,
    parameter BANK_WIDTH = 2
) (
    input  wire                  clock,
    input  wire                  reset,

    // west header pins
    input  wire                  hdr0_valid,
    input  wire [125:0]          hdr0_data,
    input  wire                  hdr1_valid,
    input  wire [125:0]          hdr1_data,

    input  wire                  init_busy,

    // context update waiting for a slot
    input  wire                  update_request,
    input  wire                  update_srq,
    input  wire [PIPES-1:0]      update_pipe,
    input  wire [BANK_WIDTH-1:0] update_bank,
    input  wire [7:0]            update_row,
    input  wire [86:0]           update_word,
    output reg                   slot_taken,

    // SRQ error injection
    input  wire                  inject_srq_arm,
    input  wire                  inject_double,
    output reg                   inject_srq_taken,

    // header bus to the pipes, stage 2
    output reg  [47:0]           bus0_word,
    output reg  [BANK_WIDTH-1:0] bus0_bank,
    output reg  [7:0]            bus0_row,
    output reg  [86:0]           bus1_word,
    output reg  [BANK_WIDTH-1:0] bus1_bank,
    output reg  [7:0]            bus1_row,
    output reg  [PIPES-1:0]      take_lane0,
    output reg  [PIPES-1:0]      take_lane1,
    output reg  [PIPES-1:0]      take_update,
    output reg  [1:0]            update_error,

    // lane headers to the message unit, stage 7
    output wire                  lane0_valid,
    output wire [3:0]            lane0_reason,
    output wire [125:0]          lane0_header,
    output wire                  lane1_valid,
    output wire [3:0]            lane1_reason,
    output wire [125:0]          lane1_header
);

    localparam LINE_STAGES = 6;

    // ------------------------------------------------------------------------
    // Stage 1: input registers
    // ------------------------------------------------------------------------

    // Raw capture at the pins. Reset takes effect one stage later.
    reg         in0_valid;
    reg [125:0] in0_header;
    reg         in1_valid;
    reg [125:0] in1_header;

    always @(posedge clock) begin
        in0_valid  <= hdr0_valid;
        in0_header <= hdr0_data;
        in1_valid  <= hdr1_valid;
        in1_header <= hdr1_data;
    end

    wire [PIPES-1:0]      pipe0;
    wire [BANK_WIDTH-1:0] bank0;
    wire [7:0]            row0;
    wire [PIPES-1:0]      pipe1;
    wire [BANK_WIDTH-1:0] bank1;
    wire [7:0]            row1;

    rxd_locate #(
        .PIPES      (PIPES),
        .TC_BANKS   (TC_BANKS),
        .BANK_WIDTH (BANK_WIDTH)
    ) u_locate0 (
        .qpn  (in0_header[11:0]),
        .pipe (pipe0),
        .bank (bank0),
        .row  (row0)
    );

    rxd_locate #(
        .PIPES      (PIPES),
        .TC_BANKS   (TC_BANKS),
        .BANK_WIDTH (BANK_WIDTH)
    ) u_locate1 (
        .qpn  (in1_header[11:0]),
        .pipe (pipe1),
        .bank (bank1),
        .row  (row1)
    );

    // ------------------------------------------------------------------------
    // Stage 1: update slot
    // ------------------------------------------------------------------------

    // The request and its target are copied here one cycle after the update
    // unit decodes them, so the first header cycle considered is a + 2.
    reg             request_seen;
    reg             update_srq_seen;
    reg [PIPES-1:0] update_pipe_seen;
    reg             update_pending;
    reg [2:0]       update_wait;

    wire considering   = request_seen | update_pending;
    wire forced        = update_pending & (update_wait == 3'd7);
    wire lane0_on_pipe = in0_valid & (|(pipe0 & update_pipe_seen));
    wire target_free   = ~in1_valid & ~lane0_on_pipe;
    wire srq_free      = ~in0_valid & ~in1_valid;
    wire slot_free     = update_srq_seen ? srq_free : target_free;
    wire take          = considering & (slot_free | forced);

    always @(posedge clock) begin
        update_srq_seen  <= update_srq;
        update_pipe_seen <= update_pipe;
        if (reset) begin
            request_seen   <= 1'b0;
            update_pending <= 1'b0;
            update_wait    <= 3'd0;
        end else begin
            request_seen <= update_request;
            if (take) begin
                update_pending <= 1'b0;
            end else if (request_seen) begin
                update_pending <= 1'b1;
                update_wait    <= 3'd1;
            end else if (update_pending) begin
                update_wait <= update_wait + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: lane defers
    // ------------------------------------------------------------------------

    reg init_seen;

    always @(posedge clock) begin
        init_seen <= init_busy;
    end

    wire collide   = in0_valid & in1_valid & (|(pipe0 & pipe1));
    wire displace0 = take & in0_valid & (update_srq_seen | lane0_on_pipe);
    wire displace1 = take & in1_valid;

    wire collide0 = ~init_seen & displace0;
    wire collide1 = ~init_seen & (collide | displace1);
    wire go0      = in0_valid & ~init_seen & ~displace0;
    wire go1      = in1_valid & ~init_seen & ~collide & ~displace1;

    // ------------------------------------------------------------------------
    // Stage 1: SRQ error injection
    // ------------------------------------------------------------------------

    reg arm_seen;
    reg double_seen;
    reg arm_used;

    wire inject_now = take & update_srq_seen & arm_seen & ~arm_used;

    always @(posedge clock) begin
        arm_seen    <= inject_srq_arm;
        double_seen <= inject_double;
        if (reset)
            arm_used <= 1'b0;
        else if (!arm_seen)
            arm_used <= 1'b0;
        else if (inject_now)
            arm_used <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Stage 2: header bus to the pipes
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        bus0_word <= in0_header[47:0];
        bus0_bank <= bank0;
        bus0_row  <= row0;
        bus1_word <= take ? update_word : in1_header[86:0];
        bus1_bank <= take ? update_bank : bank1;
        bus1_row  <= take ? update_row  : row1;
    end

    always @(posedge clock) begin
        if (reset) begin
            take_lane0       <= {PIPES{1'b0}};
            take_lane1       <= {PIPES{1'b0}};
            take_update      <= {PIPES{1'b0}};
            update_error     <= 2'b00;
            slot_taken       <= 1'b0;
            inject_srq_taken <= 1'b0;
        end else begin
            take_lane0       <= {PIPES{go0}} & pipe0;
            take_lane1       <= {PIPES{go1}} & pipe1;
            take_update      <= {PIPES{take}} & (update_srq_seen ? {PIPES{1'b1}} : update_pipe_seen);
            update_error     <= inject_now ? {double_seen, 1'b1} : 2'b00;
            slot_taken       <= take;
            inject_srq_taken <= inject_now;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 2 to 7: lane headers to the message unit
    // ------------------------------------------------------------------------

    // Reasons are held as two flags: bit 0 INIT (code 1), bit 1 COLLIDE (code 2).
    reg         line0_valid  [0:LINE_STAGES-1];
    reg [1:0]   line0_reason [0:LINE_STAGES-1];
    reg [125:0] line0_header [0:LINE_STAGES-1];
    reg         line1_valid  [0:LINE_STAGES-1];
    reg [1:0]   line1_reason [0:LINE_STAGES-1];
    reg [125:0] line1_header [0:LINE_STAGES-1];

    always @(posedge clock) begin
        line0_header[0] <= in0_header;
        line0_reason[0] <= {collide0, in0_valid & init_seen};
        line1_header[0] <= in1_header;
        line1_reason[0] <= {collide1, in1_valid & init_seen};
        if (reset) begin
            line0_valid[0] <= 1'b0;
            line1_valid[0] <= 1'b0;
        end else begin
            line0_valid[0] <= in0_valid;
            line1_valid[0] <= in1_valid;
        end
    end

    genvar stage;
    generate
        for (stage = 1; stage < LINE_STAGES; stage = stage + 1) begin : g_line
            always @(posedge clock) begin
                line0_header[stage] <= line0_header[stage-1];
                line0_reason[stage] <= line0_reason[stage-1];
                line1_header[stage] <= line1_header[stage-1];
                line1_reason[stage] <= line1_reason[stage-1];
                if (reset) begin
                    line0_valid[stage] <= 1'b0;
                    line1_valid[stage] <= 1'b0;
                end else begin
                    line0_valid[stage] <= line0_valid[stage-1];
                    line1_valid[stage] <= line1_valid[stage-1];
                end
            end
        end
    endgenerate

    assign lane0_valid  = line0_valid[LINE_STAGES-1];
    assign lane0_reason = {2'b00, line0_reason[LINE_STAGES-1]};
    assign lane0_header = line0_header[LINE_STAGES-1];
    assign lane1_valid  = line1_valid[LINE_STAGES-1];
    assign lane1_reason = {2'b00, line1_reason[LINE_STAGES-1]};
    assign lane1_header = line1_header[LINE_STAGES-1];

endmodule
