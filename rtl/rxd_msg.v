// ----------------------------------------------------------------------------
// rxd_msg.v : message unit and final decision
// ----------------------------------------------------------------------------

module rxd_msg #(
    parameter PIPES = 4
) (
    input  wire                clock,
    input  wire                reset,
    input  wire                scan_en,
    input  wire                sweep_write,
    input  wire [7:0]          sweep_row,

    // lane headers from steering, stage 7
    input  wire                lane0_valid,
    input  wire [3:0]          lane0_reason,
    input  wire [125:0]        lane0_header,
    input  wire                lane1_valid,
    input  wire [3:0]          lane1_reason,
    input  wire [125:0]        lane1_header,

    // pipe items, stage 7
    input  wire [PIPES-1:0]    item_lane0,
    input  wire [PIPES-1:0]    item_lane1,
    input  wire [PIPES-1:0]    item_update,
    input  wire [4*PIPES-1:0]  item_reason,
    input  wire [12*PIPES-1:0] item_qpn,
    input  wire [PIPES-1:0]    item_open,
    input  wire [10*PIPES-1:0] item_msg,
    input  wire [32*PIPES-1:0] item_key,
    input  wire [12*PIPES-1:0] item_cq,
    input  wire [21*PIPES-1:0] item_pool,

    // decisions to the pipes, stage 8
    output reg                 decision0_accept,
    output reg  [9:0]          decision0_msg,
    output reg  [1:0]          decision0_error,
    output reg                 decision1_accept,
    output reg  [9:0]          decision1_msg,
    output reg  [1:0]          decision1_error,

    // words to the edges, stage 11
    output wire                result0_valid,
    output wire [145:0]        result0_data,
    output wire                defer0_valid,
    output wire [15:0]         defer0_data,
    output wire                result1_valid,
    output wire [145:0]        result1_data,
    output wire                defer1_valid,
    output wire [15:0]         defer1_data,
    output wire                completion0_valid,
    output wire [123:1]        completion0_data,
    output wire                completion1_valid,
    output wire [123:1]        completion1_data,

    // completion slots sent in the previous cycle
    input  wire [1:0]          credit_return,

    // error injection and counting
    input  wire                inject_tc_arm,
    input  wire                inject_mc_arm,
    input  wire                inject_double,
    output reg                 inject_tc_taken,
    output reg                 inject_mc_taken,
    output reg  [1:0]          ecc_corrected,
    output reg  [2:0]          ecc_uncorrected
);

    localparam [3:0] CODE_WBUF   = 4'd3;
    localparam [3:0] CODE_DEP    = 4'd4;
    localparam [3:0] CODE_ECC    = 4'd5;
    localparam [3:0] CODE_MCBANK = 4'd9;
    localparam [3:0] CODE_NOMSG  = 4'd10;
    localparam [3:0] CODE_CREDIT = 4'd11;
    localparam [3:0] CODE_MCWBUF = 4'd12;

    localparam [1:0] KIND_ONLY   = 2'd0;
    localparam [1:0] KIND_FIRST  = 2'd1;
    localparam [1:0] KIND_MIDDLE = 2'd2;
    localparam [1:0] KIND_LAST   = 2'd3;

    localparam [5:0] CREDITS     = 6'd32;

    // ------------------------------------------------------------------------
    // Inputs registered on arrival
    // ------------------------------------------------------------------------

    reg       sweep_now;
    reg [7:0] sweep_at;
    reg [1:0] credits_back;
    reg       tc_armed;
    reg       mc_armed;
    reg       double_armed;

    always @(posedge clock) begin
        sweep_at     <= sweep_row;
        tc_armed     <= inject_tc_arm;
        mc_armed     <= inject_mc_arm;
        double_armed <= inject_double;
        if (reset) begin
            sweep_now    <= 1'b0;
            credits_back <= 2'd0;
        end else begin
            sweep_now    <= sweep_write;
            credits_back <= credit_return;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: pipe items by lane
    // ------------------------------------------------------------------------

    reg        item0_found;
    reg [3:0]  item0_reason;
    reg        item0_open;
    reg [9:0]  item0_msg;
    reg [31:0] item0_key;
    reg [11:0] item0_cq;
    reg [20:0] item0_pool;
    reg        item1_found;
    reg        item1_update;
    reg [3:0]  item1_reason;
    reg [11:0] item1_qpn;
    reg        item1_open;
    reg [9:0]  item1_msg;
    reg [31:0] item1_key;
    reg [11:0] item1_cq;
    reg [20:0] item1_pool;
    integer    pipe;

    always @* begin
        item0_found  = 1'b0;
        item0_reason = 4'd0;
        item0_open   = 1'b0;
        item0_msg    = 10'd0;
        item0_key    = 32'd0;
        item0_cq     = 12'd0;
        item0_pool   = 21'd0;
        item1_found  = 1'b0;
        item1_update = 1'b0;
        item1_reason = 4'd0;
        item1_qpn    = 12'd0;
        item1_open   = 1'b0;
        item1_msg    = 10'd0;
        item1_key    = 32'd0;
        item1_cq     = 12'd0;
        item1_pool   = 21'd0;
        for (pipe = 0; pipe < PIPES; pipe = pipe + 1) begin
            item0_found  = item0_found  | item_lane0[pipe];
            item0_reason = item0_reason | ({4{item_lane0[pipe]}}  & item_reason[4*pipe +: 4]);
            item0_open   = item0_open   | (item_lane0[pipe]       & item_open[pipe]);
            item0_msg    = item0_msg    | ({10{item_lane0[pipe]}} & item_msg[10*pipe +: 10]);
            item0_key    = item0_key    | ({32{item_lane0[pipe]}} & item_key[32*pipe +: 32]);
            item0_cq     = item0_cq     | ({12{item_lane0[pipe]}} & item_cq[12*pipe +: 12]);
            item0_pool   = item0_pool   | ({21{item_lane0[pipe]}} & item_pool[21*pipe +: 21]);
            item1_found  = item1_found  | item_lane1[pipe];
            item1_update = item1_update | (item_lane1[pipe]       & item_update[pipe]);
            item1_reason = item1_reason | ({4{item_lane1[pipe]}}  & item_reason[4*pipe +: 4]);
            item1_qpn    = item1_qpn    | ({12{item_lane1[pipe]}} & item_qpn[12*pipe +: 12]);
            item1_open   = item1_open   | (item_lane1[pipe]       & item_open[pipe]);
            item1_msg    = item1_msg    | ({10{item_lane1[pipe]}} & item_msg[10*pipe +: 10]);
            item1_key    = item1_key    | ({32{item_lane1[pipe]}} & item_key[32*pipe +: 32]);
            item1_cq     = item1_cq     | ({12{item_lane1[pipe]}} & item_cq[12*pipe +: 12]);
            item1_pool   = item1_pool   | ({21{item_lane1[pipe]}} & item_pool[21*pipe +: 21]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: record of the previous decisions
    // ------------------------------------------------------------------------

    // One entry per lane for the items that were live in the pipes: the qpn,
    // whether a header behind it is DEP (it passed the pipe's checks, was not
    // itself DEP, and was not accepted), and the open state and identifier
    // that it handed on. That is its new state if it was accepted and its
    // corrected starting state otherwise, so the correction chains.
    reg [1:0]  record_valid;
    reg [11:0] record0_qpn;
    reg [11:0] record1_qpn;
    reg [1:0]  record_dep;
    reg [1:0]  record_open;
    reg [9:0]  record0_msg;
    reg [9:0]  record1_msg;

    wire [11:0] qpn0 = lane0_header[11:0];
    wire [11:0] qpn1 = lane1_header[11:0];

    wire [1:0] match0      = record_valid & {(record1_qpn == qpn0), (record0_qpn == qpn0)};
    wire [1:0] match1      = record_valid & {(record1_qpn == qpn1), (record0_qpn == qpn1)};
    wire [1:0] match_item1 = record_valid & {(record1_qpn == item1_qpn), (record0_qpn == item1_qpn)};

    wire       dep0        = |(match0 & record_dep);
    wire       dep1        = |(match1 & record_dep);
    wire       start0_open = match0[0] ? record_open[0] : match0[1] ? record_open[1] : item0_open;
    wire [9:0] start0_msg  = match0[0] ? record0_msg    : match0[1] ? record1_msg    : item0_msg;
    wire       start1_open = match1[0] ? record_open[0] : match1[1] ? record_open[1] : item1_open;
    wire [9:0] start1_msg  = match1[0] ? record0_msg    : match1[1] ? record1_msg    : item1_msg;
    wire       update_open = match_item1[0] ? record_open[0] : match_item1[1] ? record_open[1] : item1_open;
    wire [9:0] update_msg  = match_item1[0] ? record0_msg    : match_item1[1] ? record1_msg    : item1_msg;

    // ------------------------------------------------------------------------
    // Stage 7: outcome of steering and pipe
    // ------------------------------------------------------------------------

    wire [1:0] kind0   = lane0_header[47:46];
    wire [1:0] kind1   = lane1_header[47:46];
    wire       first0  = (kind0 == KIND_FIRST);
    wire       first1  = (kind1 == KIND_FIRST);
    wire       last0   = (kind0 == KIND_LAST);
    wire       last1   = (kind1 == KIND_LAST);
    wire       ends0   = (kind0 == KIND_ONLY) | last0;
    wire       ends1   = (kind1 == KIND_ONLY) | last1;
    wire       writes0 = first0 | (kind0 == KIND_MIDDLE);
    wire       writes1 = first1 | (kind1 == KIND_MIDDLE);
    wire       reads0  = kind0[1];
    wire       reads1  = kind1[1];

    wire steered0 = (lane0_reason != 4'd0);
    wire steered1 = (lane1_reason != 4'd0);
    wire header1  = item1_found & ~item1_update;
    wire live0    = lane0_valid & ~steered0 & item0_found & (item0_reason != CODE_WBUF);
    wire live1    = lane1_valid & ~steered1 & header1 & (item1_reason != CODE_WBUF);
    wire checked0 = (item0_reason == 4'd0);
    wire checked1 = (item1_reason == 4'd0);
    wire pass0    = live0 & ~dep0 & checked0;
    wire pass1    = live1 & ~dep1 & checked1;

    reg [3:0] early0;
    reg [3:0] early1;

    always @* begin
        if (steered0)
            early0 = lane0_reason;
        else if (item0_reason == CODE_WBUF)
            early0 = CODE_WBUF;
        else if (dep0)
            early0 = CODE_DEP;
        else
            early0 = item0_reason;
        if (steered1)
            early1 = lane1_reason;
        else if (item1_reason == CODE_WBUF)
            early1 = CODE_WBUF;
        else if (dep1)
            early1 = CODE_DEP;
        else
            early1 = item1_reason;
    end

    // ------------------------------------------------------------------------
    // Stage 7: resources, lane 0 before lane 1
    // ------------------------------------------------------------------------

    wire        grant_first_valid;
    wire [1:0]  grant_first_bank;
    wire        grant_second_valid;
    wire [1:0]  grant_second_bank;
    wire [31:0] grant_rows;
    wire        buffer_full;
    wire        buffer_nearly_full;

    reg  [5:0]  credits;

    wire credit_one = (credits != 6'd0);
    wire credit_two = (credits > 6'd1);

    wire nomsg0  = first0 & ~grant_first_valid;
    wire credit0 = ends0 & ~credit_one;
    wire mcwbuf0 = writes0 & buffer_full;
    wire accept0 = pass0 & ~nomsg0 & ~credit0 & ~mcwbuf0;

    reg [3:0] code0;

    always @* begin
        if (!pass0)
            code0 = early0;
        else if (nomsg0)
            code0 = CODE_NOMSG;
        else if (credit0)
            code0 = CODE_CREDIT;
        else if (mcwbuf0)
            code0 = CODE_MCWBUF;
        else
            code0 = 4'd0;
    end

    // Lane 1 is resolved for both outcomes of lane 0, whose accept then
    // selects one, so that it enters the path at the last gate.
    wire mcbank1_after = reads0 & reads1 & (start0_msg[1:0] == start1_msg[1:0]);
    wire nomsg1_alone  = first1 & ~grant_first_valid;
    wire nomsg1_after  = first1 & (first0 ? ~grant_second_valid : ~grant_first_valid);
    wire credit1_alone = ends1 & ~credit_one;
    wire credit1_after = ends1 & (ends0 ? ~credit_two : ~credit_one);
    wire mcwbuf1_alone = writes1 & buffer_full;
    wire mcwbuf1_after = writes1 & (writes0 ? buffer_nearly_full : buffer_full);

    wire accept1_alone = pass1 & ~nomsg1_alone & ~credit1_alone & ~mcwbuf1_alone;
    wire accept1_after = pass1 & ~mcbank1_after & ~nomsg1_after & ~credit1_after & ~mcwbuf1_after;
    wire accept1       = accept0 ? accept1_after : accept1_alone;

    reg [3:0] code1_alone;
    reg [3:0] code1_after;

    always @* begin
        if (!pass1)
            code1_alone = early1;
        else if (nomsg1_alone)
            code1_alone = CODE_NOMSG;
        else if (credit1_alone)
            code1_alone = CODE_CREDIT;
        else if (mcwbuf1_alone)
            code1_alone = CODE_MCWBUF;
        else
            code1_alone = 4'd0;
        if (!pass1)
            code1_after = early1;
        else if (mcbank1_after)
            code1_after = CODE_MCBANK;
        else if (nomsg1_after)
            code1_after = CODE_NOMSG;
        else if (credit1_after)
            code1_after = CODE_CREDIT;
        else if (mcwbuf1_after)
            code1_after = CODE_MCWBUF;
        else
            code1_after = 4'd0;
    end

    wire [3:0] code1 = accept0 ? code1_after : code1_alone;

    // ------------------------------------------------------------------------
    // Stage 7: identifiers
    // ------------------------------------------------------------------------

    wire       granted0    = accept0 & first0;
    wire       granted1    = accept1 & first1;
    wire [1:0] grant0_bank = grant_first_bank;
    wire [1:0] grant1_bank = granted0 ? grant_second_bank : grant_first_bank;
    wire [9:0] grant0_id   = {grant_rows[8*grant0_bank +: 8], grant0_bank};
    wire [9:0] grant1_id   = {grant_rows[8*grant1_bank +: 8], grant1_bank};

    // A deferred first packet keeps its starting identifier, which still
    // names the open message when the packet failed on an open context.
    wire [9:0] msg0 = granted0 ? grant0_id : start0_msg;
    wire [9:0] msg1 = granted1 ? grant1_id : start1_msg;

    wire       update_frees = item1_update & update_open & (item1_reason != CODE_ECC);
    wire       free0        = accept0 & last0;
    wire       free1        = (accept1 & last1) | update_frees;
    wire [9:0] free1_id     = item1_update ? update_msg : start1_msg;

    rxd_alloc u_alloc (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .first_valid  (grant_first_valid),
        .first_bank   (grant_first_bank),
        .second_valid (grant_second_valid),
        .second_bank  (grant_second_bank),
        .head_rows    (grant_rows),
        .take0        (granted0),
        .take0_bank   (grant0_bank),
        .take1        (granted1),
        .take1_bank   (grant1_bank),
        .free0        (free0),
        .free0_id     (start0_msg),
        .free1        (free1),
        .free1_id     (free1_id)
    );

    // ------------------------------------------------------------------------
    // Stage 7: completion credits
    // ------------------------------------------------------------------------

    wire [1:0] credits_taken = {1'b0, accept0 & ends0} + {1'b0, accept1 & ends1};

    always @(posedge clock) begin
        if (reset)
            credits <= CREDITS;
        else
            credits <= credits + {4'd0, credits_back} - {4'd0, credits_taken};
    end

    // ------------------------------------------------------------------------
    // Stage 7: target-context error injection
    // ------------------------------------------------------------------------

    // The first write-back approved after the arm is seen takes the error. The
    // used flag holds until the arm is seen low, so that nothing is tagged
    // twice while the clear travels back.
    reg tc_used;

    wire tc_write1 = accept1 | item1_update;
    wire tc_tag0   = tc_armed & ~tc_used & accept0;
    wire tc_tag1   = tc_armed & ~tc_used & ~accept0 & tc_write1;

    always @(posedge clock) begin
        if (reset)
            tc_used <= 1'b0;
        else if (!tc_armed)
            tc_used <= 1'b0;
        else if (tc_tag0 | tc_tag1)
            tc_used <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Stage 8: decisions and record
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        decision0_msg   <= msg0;
        decision0_error <= tc_tag0 ? {double_armed, 1'b1} : 2'b00;
        decision1_msg   <= item1_update ? 10'd0 : msg1;
        decision1_error <= tc_tag1 ? {double_armed, 1'b1} : 2'b00;
        if (reset) begin
            decision0_accept <= 1'b0;
            decision1_accept <= 1'b0;
            inject_tc_taken  <= 1'b0;
        end else begin
            decision0_accept <= accept0;
            decision1_accept <= tc_write1;
            inject_tc_taken  <= tc_tag0 | tc_tag1;
        end
    end

    wire [1:0] record_next_valid = {live1 | item1_update, live0};
    wire [1:0] record_next_dep   = {live1 & ~accept1 & checked1 & ~dep1, live0 & ~accept0 & checked0 & ~dep0};

    always @(posedge clock) begin
        record0_qpn    <= qpn0;
        record1_qpn    <= item1_qpn;
        record_open[0] <= accept0 ? writes0 : start0_open;
        record0_msg    <= msg0;
        record_open[1] <= ~item1_update & (accept1 ? writes1 : start1_open);
        record1_msg    <= msg1;
        record_dep     <= record_next_dep;
        if (reset)
            record_valid <= 2'b00;
        else
            record_valid <= record_next_valid;
    end

    // ------------------------------------------------------------------------
    // Stage 7: message-context reads and reservations
    // ------------------------------------------------------------------------

    // A middle or last packet skips its bank when its message has an entry
    // in use or a write in stage 8 or 9, and takes the word from there. The
    // test runs on each identifier that the record can give, so that only
    // the record's select is left on the path.
    wire [7:0]  buffer_used;
    wire [79:0] buffer_used_ids;
    wire [3:0]  writer_valid;
    wire [39:0] writer_ids;

    function in_use;
        input [9:0]  id;
        input [7:0]  slot_valid;
        input [79:0] slot_ids;
        input [3:0]  write_valid;
        input [39:0] write_ids;
        integer      index;
        begin
            in_use = 1'b0;
            for (index = 0; index < 8; index = index + 1)
                in_use = in_use | (slot_valid[index] & (slot_ids[10*index +: 10] == id));
            for (index = 0; index < 4; index = index + 1)
                in_use = in_use | (write_valid[index] & (write_ids[10*index +: 10] == id));
        end
    endfunction

    wire held_record0 = in_use(record0_msg, buffer_used, buffer_used_ids, writer_valid, writer_ids);
    wire held_record1 = in_use(record1_msg, buffer_used, buffer_used_ids, writer_valid, writer_ids);
    wire held_item0   = in_use(item0_msg, buffer_used, buffer_used_ids, writer_valid, writer_ids);
    wire held_item1   = in_use(item1_msg, buffer_used, buffer_used_ids, writer_valid, writer_ids);
    wire skip0        = match0[0] ? held_record0 : match0[1] ? held_record1 : held_item0;
    wire skip1        = match1[0] ? held_record0 : match1[1] ? held_record1 : held_item1;

    wire        use0     = accept0 & reads0;
    wire        use1     = accept1 & reads1;
    wire        read0    = use0 & ~skip0;
    wire        read1    = use1 & ~skip1;
    wire        reserve0 = accept0 & writes0;
    wire        reserve1 = accept1 & writes1;
    wire [3:0]  read_next;
    wire [31:0] read_row_next;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_read
            wire lane0_here = read0 & (start0_msg[1:0] == bank);
            wire lane1_here = read1 & (start1_msg[1:0] == bank);
            assign read_next[bank]            = lane0_here | lane1_here;
            assign read_row_next[8*bank +: 8] = lane0_here ? start0_msg[9:2] : start1_msg[9:2];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 7: lane words into stage 8
    // ------------------------------------------------------------------------

    // extra is the message length of a first packet and the immediate data of
    // the others, which are the only ones to need it
    wire [1:0]  next_valid  = {lane1_valid, lane0_valid};
    wire [1:0]  next_accept = {accept1, accept0};
    wire [1:0]  next_use    = {use1, use0};
    wire [1:0]  next_read   = {read1, read0};
    wire [1:0]  next_write  = {reserve1, reserve0};
    wire [7:0]  next_code   = {code1, code0};
    wire [3:0]  next_kind   = {kind1, kind0};
    wire [23:0] next_qpn    = {qpn1, qpn0};
    wire [19:0] next_msg    = {msg1, msg0};
    wire [19:0] next_srqn   = {lane1_header[21:12], lane0_header[21:12]};
    wire [47:0] next_psn    = {lane1_header[45:22], lane0_header[45:22]};
    wire [27:0] next_paylen = {lane1_header[61:48], lane0_header[61:48]};
    wire [63:0] next_extra  = {first1 ? lane1_header[93:62] : lane1_header[125:94],
                               first0 ? lane0_header[93:62] : lane0_header[125:94]};
    wire [63:0] next_key    = {item1_key, item0_key};
    wire [23:0] next_cq     = {item1_cq, item0_cq};
    wire [41:0] next_pool   = {item1_pool, item0_pool};

    // ------------------------------------------------------------------------
    // Message-context write buffer
    // ------------------------------------------------------------------------

    wire [1:0]   held_write;
    wire [19:0]  held_id;
    wire [239:0] held_word;
    wire [1:0]   written;
    wire [19:0]  written_id;
    wire [239:0] written_word;
    wire [19:0]  lookup_id;
    wire [1:0]   lookup_hit;
    wire [239:0] lookup_word;
    wire [3:0]   bank_read;
    wire [3:0]   drain;
    wire [31:0]  drain_row;
    wire [511:0] drain_code;
    wire [7:0]   drain_error;
    wire         mc_tagged;

    reg mc_used;

    wire [1:0] mc_error = (mc_armed & ~mc_used) ? {double_armed, 1'b1} : 2'b00;

    rxd_msg_buffer u_buffer (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .reserve0     (reserve0),
        .reserve1     (reserve1),
        .full         (buffer_full),
        .nearly_full  (buffer_nearly_full),
        .used         (buffer_used),
        .used_ids     (buffer_used_ids),
        .write0       (written[0]),
        .write0_id    (written_id[9:0]),
        .write0_word  (written_word[119:0]),
        .write1       (written[1]),
        .write1_id    (written_id[19:10]),
        .write1_word  (written_word[239:120]),
        .bank_read    (bank_read),
        .drain        (drain),
        .drain_row    (drain_row),
        .drain_code   (drain_code),
        .drain_error  (drain_error),
        .inject_error (mc_error),
        .inject_taken (mc_tagged),
        .lookup0_id   (lookup_id[9:0]),
        .lookup0_hit  (lookup_hit[0]),
        .lookup0_word (lookup_word[119:0]),
        .lookup1_id   (lookup_id[19:10]),
        .lookup1_hit  (lookup_hit[1]),
        .lookup1_word (lookup_word[239:120])
    );

    always @(posedge clock) begin
        if (reset) begin
            mc_used         <= 1'b0;
            inject_mc_taken <= 1'b0;
        end else begin
            inject_mc_taken <= mc_tagged;
            if (!mc_armed)
                mc_used <= 1'b0;
            else if (mc_tagged)
                mc_used <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Message-context banks
    // ------------------------------------------------------------------------

    wire [511:0] bank_word;
    wire [31:0]  bank_syndrome;
    wire [3:0]   bank_writing;
    wire [31:0]  bank_row;
    wire [479:0] bank_written;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_mc

            // Port registers beside the macro. port_data also holds a drained
            // word whose write waits behind a read: a bank that is read in
            // one cycle drains nothing new in that cycle, so the word stays
            // until the next cycle without a read.
            reg         port_enable;
            reg         port_write;
            reg [7:0]   port_address;
            reg [127:0] port_data;
            reg [1:0]   port_error;
            reg         pending;
            reg [7:0]   pending_row;
            reg         read_now;
            reg         read_late;
            reg         substitute;
            reg [127:0] raw;
            reg [7:0]   syndrome;
            wire [127:0] read_data;
            wire         data_clock;
            wire         raw_clock;

            wire draining = drain[bank];
            wire writing  = pending | draining;
            wire reading  = read_next[bank];

            always @(posedge clock) begin
                port_write   <= sweep_now | (~reading & writing);
                port_address <= sweep_now ? sweep_at :
                                reading   ? read_row_next[8*bank +: 8] :
                                pending   ? pending_row : drain_row[8*bank +: 8];
                if (draining)
                    pending_row <= drain_row[8*bank +: 8];
                if (reset) begin
                    port_enable <= 1'b0;
                    pending     <= 1'b0;
                    read_now    <= 1'b0;
                    read_late   <= 1'b0;
                    substitute  <= 1'b0;
                end else begin
                    port_enable <= sweep_now | reading | writing;
                    pending     <= writing & reading;
                    read_now    <= reading;
                    read_late   <= read_now;
                    substitute  <= read_now & pending & (pending_row == port_address);
                end
            end

            rxd_clock_gate u_data_gate (
                .clock       (clock),
                .enable      (sweep_now | draining),
                .test_enable (scan_en),
                .gated_clock (data_clock)
            );

            always @(posedge data_clock) begin
                port_data  <= sweep_now ? 128'd0 : drain_code[128*bank +: 128];
                port_error <= sweep_now ? 2'b00 : drain_error[2*bank +: 2];
            end

            rxd_sram_256x128 u_mc (
                .clock       (clock),
                .enable      (port_enable),
                .write       (port_write),
                .address     (port_address),
                .write_data  (port_data),
                .write_error (port_error),
                .read_data   (read_data)
            );

            // A read whose word still waits in the port register takes it from
            // there with its injected error bits, as the macro would return
            // it. That word is a code word but for those bits, so its
            // syndrome is theirs alone.
            wire [7:0] read_syndrome;
            wire [7:0] error_syndrome;

            rxd_secded_syndrome #(
                .DATA_WIDTH (120)
            ) u_syndrome (
                .code     (read_data),
                .syndrome (read_syndrome)
            );

            rxd_secded_enc #(
                .DATA_WIDTH (120)
            ) u_error_syndrome (
                .data  ({118'd0, port_error}),
                .check (error_syndrome)
            );

            wire [127:0] word_in     = substitute ? {port_data[127:2], port_data[1:0] ^ port_error} : read_data;
            wire [7:0]   syndrome_in = substitute ? error_syndrome : read_syndrome;

            rxd_clock_gate u_raw_gate (
                .clock       (clock),
                .enable      (read_late),
                .test_enable (scan_en),
                .gated_clock (raw_clock)
            );

            always @(posedge raw_clock) begin
                raw      <= word_in;
                syndrome <= syndrome_in;
            end

            assign bank_read[bank]               = read_now;
            assign bank_word[128*bank +: 128]    = raw;
            assign bank_syndrome[8*bank +: 8]    = syndrome;
            assign bank_writing[bank]            = port_enable & port_write;
            assign bank_row[8*bank +: 8]         = port_address;
            assign bank_written[120*bank +: 120] = port_data[119:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stages 8 to 11 of each lane
    // ------------------------------------------------------------------------

    // A middle or last packet takes the word of the latest earlier packet of
    // its message: at stage 8 from the buffer, or from a drained word on its
    // way into the macro when the packet skipped its bank, and at stages 9 and
    // 10 from stage 11 (written two cycles and one cycle before). A later
    // source replaces an earlier one, and only the macro word is checked by
    // ECC.
    wire [1:0]   final_corrected;
    wire [1:0]   final_uncorrected;
    wire [1:0]   out_result_valid;
    wire [291:0] out_result_data;
    wire [1:0]   out_defer_valid;
    wire [31:0]  out_defer_data;
    wire [1:0]   out_completion_valid;
    wire [245:0] out_completion_data;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane

            // ----------------------------------------------------------------
            // Stage 8
            // ----------------------------------------------------------------

            reg        valid8;
            reg        accept8;
            reg        use8;
            reg        read8;
            reg        write8;
            reg [3:0]  code8;
            reg [1:0]  kind8;
            reg [11:0] qpn8;
            reg [9:0]  msg8;
            reg [9:0]  srqn8;
            reg [23:0] psn8;
            reg [13:0] paylen8;
            reg [31:0] extra8;
            reg [31:0] key8;
            reg [11:0] cq8;
            reg [20:0] pool8;
            wire       clock8;

            always @(posedge clock) begin
                code8 <= next_code[4*lane +: 4];
                kind8 <= next_kind[2*lane +: 2];
                qpn8  <= next_qpn[12*lane +: 12];
                msg8  <= next_msg[10*lane +: 10];
                if (reset) begin
                    valid8  <= 1'b0;
                    accept8 <= 1'b0;
                    use8    <= 1'b0;
                    read8   <= 1'b0;
                    write8  <= 1'b0;
                end else begin
                    valid8  <= next_valid[lane];
                    accept8 <= next_accept[lane];
                    use8    <= next_use[lane];
                    read8   <= next_read[lane];
                    write8  <= next_write[lane];
                end
            end

            // Gated by the lane's valid rather than its accept, which comes
            // too late in the cycle for the gate's enable.
            rxd_clock_gate u_gate8 (
                .clock       (clock),
                .enable      (next_valid[lane]),
                .test_enable (scan_en),
                .gated_clock (clock8)
            );

            always @(posedge clock8) begin
                srqn8   <= next_srqn[10*lane +: 10];
                psn8    <= next_psn[24*lane +: 24];
                paylen8 <= next_paylen[14*lane +: 14];
                extra8  <= next_extra[32*lane +: 32];
                key8    <= next_key[32*lane +: 32];
                cq8     <= next_cq[12*lane +: 12];
                pool8   <= next_pool[21*lane +: 21];
            end

            // a packet that skipped its bank may find its word drained in the
            // cycle before, now being written into the macro
            wire [1:0]   bank8     = msg8[1:0];
            wire         port_hit8 = bank_writing[bank8] & (bank_row[8*bank8 +: 8] == msg8[9:2]);
            wire         found8    = lookup_hit[lane] | (~read8 & port_hit8);
            wire [119:0] forward8  = lookup_hit[lane] ? lookup_word[120*lane +: 120] : bank_written[120*bank8 +: 120];

            assign lookup_id[10*lane +: 10] = msg8;

            // ----------------------------------------------------------------
            // Stage 9
            // ----------------------------------------------------------------

            reg         valid9;
            reg         accept9;
            reg         use9;
            reg         read9;
            reg         write9;
            reg [3:0]   code9;
            reg [1:0]   kind9;
            reg [11:0]  qpn9;
            reg [9:0]   msg9;
            reg [9:0]   srqn9;
            reg [23:0]  psn9;
            reg [13:0]  paylen9;
            reg [31:0]  extra9;
            reg [31:0]  key9;
            reg [11:0]  cq9;
            reg [20:0]  pool9;
            reg         forwarded9;
            reg [119:0] forward9;
            wire        clock9;
            wire        forward_clock9;

            always @(posedge clock) begin
                code9 <= code8;
                kind9 <= kind8;
                qpn9  <= qpn8;
                msg9  <= msg8;
                if (reset) begin
                    valid9     <= 1'b0;
                    accept9    <= 1'b0;
                    use9       <= 1'b0;
                    read9      <= 1'b0;
                    write9     <= 1'b0;
                    forwarded9 <= 1'b0;
                end else begin
                    valid9     <= valid8;
                    accept9    <= accept8;
                    use9       <= use8;
                    read9      <= read8;
                    write9     <= write8;
                    forwarded9 <= use8 & found8;
                end
            end

            rxd_clock_gate u_gate9 (
                .clock       (clock),
                .enable      (accept8),
                .test_enable (scan_en),
                .gated_clock (clock9)
            );

            // first packet: remaining length of the new message
            always @(posedge clock9) begin
                srqn9   <= srqn8;
                psn9    <= psn8;
                paylen9 <= paylen8;
                extra9  <= (kind8 == KIND_FIRST) ? extra8 - {18'd0, paylen8} : extra8;
                key9    <= key8;
                cq9     <= cq8;
                pool9   <= pool8;
            end

            rxd_clock_gate u_forward_gate9 (
                .clock       (clock),
                .enable      (use8),
                .test_enable (scan_en),
                .gated_clock (forward_clock9)
            );

            always @(posedge forward_clock9) begin
                forward9 <= forward8;
            end

            wire [1:0] held_hit9 = held_write & {(held_id[19:10] == msg9), (held_id[9:0] == msg9)};

            // ----------------------------------------------------------------
            // Stage 10
            // ----------------------------------------------------------------

            reg         valid10;
            reg         accept10;
            reg         read10;
            reg         write10;
            reg [3:0]   code10;
            reg [1:0]   kind10;
            reg [11:0]  qpn10;
            reg [9:0]   msg10;
            reg [9:0]   srqn10;
            reg [23:0]  psn10;
            reg [13:0]  paylen10;
            reg [31:0]  extra10;
            reg [31:0]  key10;
            reg [11:0]  cq10;
            reg [20:0]  pool10;
            reg         forwarded10;
            reg [119:0] forward10;
            wire        clock10;
            wire        forward_clock10;

            always @(posedge clock) begin
                code10 <= code9;
                kind10 <= kind9;
                qpn10  <= qpn9;
                msg10  <= msg9;
                if (reset) begin
                    valid10     <= 1'b0;
                    accept10    <= 1'b0;
                    read10      <= 1'b0;
                    write10     <= 1'b0;
                    forwarded10 <= 1'b0;
                end else begin
                    valid10     <= valid9;
                    accept10    <= accept9;
                    read10      <= read9;
                    write10     <= write9;
                    forwarded10 <= forwarded9 | (use9 & (|held_hit9));
                end
            end

            rxd_clock_gate u_gate10 (
                .clock       (clock),
                .enable      (accept9),
                .test_enable (scan_en),
                .gated_clock (clock10)
            );

            always @(posedge clock10) begin
                srqn10   <= srqn9;
                psn10    <= psn9;
                paylen10 <= paylen9;
                extra10  <= extra9;
                key10    <= key9;
                cq10     <= cq9;
                pool10   <= pool9;
            end

            rxd_clock_gate u_forward_gate10 (
                .clock       (clock),
                .enable      (use9),
                .test_enable (scan_en),
                .gated_clock (forward_clock10)
            );

            always @(posedge forward_clock10) begin
                forward10 <= held_hit9[0] ? held_word[119:0] :
                             held_hit9[1] ? held_word[239:120] : forward9;
            end

            // macro word of the bank, corrected
            wire [1:0]   bank10     = msg10[1:0];
            wire [119:0] raw10      = bank_word[128*bank10 +: 120];
            wire [7:0]   syndrome10 = bank_syndrome[8*bank10 +: 8];
            wire [119:0] corrected10;
            wire         single10;
            wire         double10;

            rxd_secded_correct #(
                .DATA_WIDTH (120)
            ) u_correct (
                .data          (raw10),
                .syndrome      (syndrome10),
                .corrected     (corrected10),
                .single_error  (single10),
                .uncorrectable (double10)
            );

            wire [1:0]   held_hit10 = held_write & {(held_id[19:10] == msg10), (held_id[9:0] == msg10)};
            wire         forwarded  = forwarded10 | (|held_hit10);
            wire [119:0] word       = held_hit10[0] ? held_word[119:0] :
                                      held_hit10[1] ? held_word[239:120] :
                                      forwarded10   ? forward10 : corrected10;

            wire [31:0] word_offset    = word[31:0];
            wire [31:0] word_remaining = word[63:32];
            wire [9:0]  word_srqn      = word[73:64];
            wire [11:0] word_cq        = word[85:74];
            wire [11:0] word_qpn       = word[97:86];
            wire        word_failed    = word[98];
            wire [20:0] word_pool      = word[119:99];

            wire only     = (kind10 == KIND_ONLY);
            wire first    = (kind10 == KIND_FIRST);
            wire reads    = kind10[1];
            wire bad_read = read10 & ~forwarded & double10;
            wire failed   = bad_read | word_failed;

            wire [31:0] offset_next    = word_offset + {18'd0, paylen10};
            wire [31:0] remaining_next = word_remaining - {18'd0, paylen10};

            // new message context of a first or middle packet
            wire         own_fields = first | failed;
            wire [119:0] word_next  = {own_fields ? pool10 : word_pool,
                                       ~first & failed,
                                       own_fields ? qpn10 : word_qpn,
                                       own_fields ? cq10 : word_cq,
                                       own_fields ? srqn10 : word_srqn,
                                       first ? extra10 : failed ? 32'd0 : remaining_next,
                                       first ? {18'd0, paylen10} : failed ? 32'd0 : offset_next};

            // result word
            wire [145:0] result_next = {key10,
                                        reads ? word_pool : pool10,
                                        reads ? word_cq : cq10,
                                        reads ? word_offset : 32'd0,
                                        paylen10,
                                        only ? 10'd0 : msg10,
                                        reads ? word_srqn : srqn10,
                                        qpn10,
                                        kind10,
                                        reads & failed};

            // completion word, fields of the message unless it failed
            wire         from_word       = reads & ~failed;
            wire [31:0]  bytes           = only ? {18'd0, paylen10} : failed ? 32'd0 : offset_next;
            wire [123:1] completion_next = {psn10,
                                            extra10,
                                            bytes,
                                            from_word ? word_srqn : srqn10,
                                            from_word ? word_qpn : qpn10,
                                            from_word ? word_cq : cq10,
                                            reads & failed};

            wire completes = accept10 & (only | (kind10 == KIND_LAST));

            // ----------------------------------------------------------------
            // Stage 11
            // ----------------------------------------------------------------

            reg         result11_valid;
            reg [145:0] result11_data;
            reg         defer11_valid;
            reg [15:0]  defer11_data;
            reg         completion11_valid;
            reg [123:1] completion11_data;
            reg         write11;
            reg [9:0]   msg11;
            reg [119:0] word11;
            wire        result_clock;
            wire        completion_clock;
            wire        word_clock;

            always @(posedge clock) begin
                defer11_data <= {qpn10, code10};
                msg11        <= msg10;
                if (reset) begin
                    result11_valid     <= 1'b0;
                    defer11_valid      <= 1'b0;
                    completion11_valid <= 1'b0;
                    write11            <= 1'b0;
                end else begin
                    result11_valid     <= valid10 & accept10;
                    defer11_valid      <= valid10 & ~accept10;
                    completion11_valid <= completes;
                    write11            <= write10;
                end
            end

            rxd_clock_gate u_result_gate (
                .clock       (clock),
                .enable      (accept10),
                .test_enable (scan_en),
                .gated_clock (result_clock)
            );

            always @(posedge result_clock) begin
                result11_data <= result_next;
            end

            rxd_clock_gate u_completion_gate (
                .clock       (clock),
                .enable      (completes),
                .test_enable (scan_en),
                .gated_clock (completion_clock)
            );

            always @(posedge completion_clock) begin
                completion11_data <= completion_next;
            end

            rxd_clock_gate u_word_gate (
                .clock       (clock),
                .enable      (write10),
                .test_enable (scan_en),
                .gated_clock (word_clock)
            );

            always @(posedge word_clock) begin
                word11 <= word_next;
            end

            assign writer_valid[lane]                   = write8;
            assign writer_ids[10*lane +: 10]            = msg8;
            assign writer_valid[2+lane]                 = write9;
            assign writer_ids[20+10*lane +: 10]         = msg9;
            assign written[lane]                        = write10;
            assign written_id[10*lane +: 10]            = msg10;
            assign written_word[120*lane +: 120]        = word_next;
            assign held_write[lane]                     = write11;
            assign held_id[10*lane +: 10]               = msg11;
            assign held_word[120*lane +: 120]           = word11;
            assign final_corrected[lane]                = read10 & ~forwarded & single10;
            assign final_uncorrected[lane]              = bad_read;
            assign out_result_valid[lane]               = result11_valid;
            assign out_result_data[146*lane +: 146]     = result11_data;
            assign out_defer_valid[lane]                = defer11_valid;
            assign out_defer_data[16*lane +: 16]        = defer11_data;
            assign out_completion_valid[lane]           = completion11_valid;
            assign out_completion_data[123*lane +: 123] = completion11_data;
        end
    endgenerate

    assign result0_valid     = out_result_valid[0];
    assign result0_data      = out_result_data[145:0];
    assign defer0_valid      = out_defer_valid[0];
    assign defer0_data       = out_defer_data[15:0];
    assign completion0_valid = out_completion_valid[0];
    assign completion0_data  = out_completion_data[122:0];
    assign result1_valid     = out_result_valid[1];
    assign result1_data      = out_result_data[291:146];
    assign defer1_valid      = out_defer_valid[1];
    assign defer1_data       = out_defer_data[31:16];
    assign completion1_valid = out_completion_valid[1];
    assign completion1_data  = out_completion_data[245:123];

    // ------------------------------------------------------------------------
    // Error counts
    // ------------------------------------------------------------------------

    // ECC defers, taken from the pipe's reason ahead of the resources
    wire ecc0       = live0 & ~dep0 & (item0_reason == CODE_ECC);
    wire ecc1       = live1 & ~dep1 & (item1_reason == CODE_ECC);
    wire ecc_update = item1_update & (item1_reason == CODE_ECC);

    wire [1:0] decided_ecc = {1'b0, ecc0} + {1'b0, ecc1 | ecc_update};

    always @(posedge clock) begin
        if (reset) begin
            ecc_corrected   <= 2'd0;
            ecc_uncorrected <= 3'd0;
        end else begin
            ecc_corrected   <= {1'b0, final_corrected[0]} + {1'b0, final_corrected[1]};
            ecc_uncorrected <= {1'b0, decided_ecc} + {2'b00, final_uncorrected[0]} + {2'b00, final_uncorrected[1]};
        end
    end

endmodule
