// Snoop filter shared definitions

package sf_pkg;

    // Address fields
    localparam int LINE_W = 41;
    localparam int SET_W  = 8;
    localparam int TAG_W  = 31;
    localparam int CORES  = 8;
    localparam int BANKS  = 4;
    localparam int PAIRS  = 4;

    // Channel widths
    localparam int REQ_W  = 48;
    localparam int SNP_W  = 44;
    localparam int HOME_W = 72;

    // Directory entry
    localparam int ENTRY_DATA_W = 57;
    localparam int ENTRY_W      = 64;

    localparam logic [1:0] STATE_INVALID = 2'b00;
    localparam logic [1:0] STATE_SHARED  = 2'b01;
    localparam logic [1:0] STATE_UNIQUE  = 2'b10;

    // Request opcodes
    localparam logic [3:0] REQ_READ_SHARED = 4'h1;
    localparam logic [3:0] REQ_READ_UNIQUE = 4'h2;
    localparam logic [3:0] REQ_EVICT       = 4'h3;
    localparam logic [3:0] REQ_BI_ACK      = 4'h4;

    // Snoop opcodes
    localparam logic [2:0] SNP_SHARED     = 3'h1;
    localparam logic [2:0] SNP_INVALIDATE = 3'h2;
    localparam logic [2:0] SNP_BACK_INVAL = 3'h3;
    localparam logic [2:0] SNP_GRANT      = 3'h4;

    // Bank lookup opcodes
    localparam logic [2:0] LOOKUP_READ_SHARED = 3'd0;
    localparam logic [2:0] LOOKUP_READ_UNIQUE = 3'd1;
    localparam logic [2:0] LOOKUP_EVICT       = 3'd2;
    localparam logic [2:0] LOOKUP_WALK_LOCK   = 3'd3;
    localparam logic [2:0] LOOKUP_WALK_UNLOCK = 3'd4;
    localparam logic [2:0] LOOKUP_INIT        = 3'd5;

    // Line address split
    function automatic logic [1:0] line_bank(input logic [LINE_W-1:0] line);
        return line[2:1];
    endfunction

    function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
        return line[10:3];
    endfunction

    function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
        return {line[40:11], line[0]};
    endfunction

    function automatic logic [LINE_W-1:0] make_line(
        input logic [TAG_W-1:0] tag,
        input logic [SET_W-1:0] set,
        input logic [1:0]       bank
    );
        return {tag[30:1], set, bank, tag[0]};
    endfunction

endpackage
