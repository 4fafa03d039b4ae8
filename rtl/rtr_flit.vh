// Flit fields

localparam FLIT_TYPE_HI     = 127;
localparam FLIT_TYPE_LO     = 126;
localparam FLIT_INDEX_HI    = 125;
localparam FLIT_INDEX_LO    = 124;
localparam FLIT_SEQ_HI      = 123;
localparam FLIT_SEQ_LO      = 112;
localparam FLIT_DEST_X_HI   = 111;
localparam FLIT_DEST_X_LO   = 109;
localparam FLIT_DEST_Y_HI   = 108;
localparam FLIT_DEST_Y_LO   = 106;
localparam FLIT_DEST_NODE_HI = 105;
localparam FLIT_DEST_NODE_LO = 101;
localparam FLIT_SRC_X_HI    = 100;
localparam FLIT_SRC_X_LO    = 98;
localparam FLIT_SRC_Y_HI    = 97;
localparam FLIT_SRC_Y_LO    = 95;
localparam FLIT_SRC_NODE_HI = 94;
localparam FLIT_SRC_NODE_LO = 90;
localparam FLIT_CLASS       = 89;
localparam FLIT_ACK_VALID   = 88;
localparam FLIT_ACK_SEQ_HI  = 87;
localparam FLIT_ACK_SEQ_LO  = 76;

// flit types
localparam [1:0] TYPE_SINGLE = 2'b00;
localparam [1:0] TYPE_HEAD   = 2'b01;
localparam [1:0] TYPE_TAIL   = 2'b10;
localparam [1:0] TYPE_BODY   = 2'b11;

// port numbers and route mask bits
localparam PORT_NORTH = 0;
localparam PORT_EAST  = 1;
localparam PORT_SOUTH = 2;
localparam PORT_WEST  = 3;
localparam PORT_LOCAL = 4;
