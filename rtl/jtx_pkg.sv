package jtx_pkg;

  // sizing
  localparam int LANES = 32;
  localparam int MATCHERS = LANES / 16;
  localparam int CONVERTERS = LANES / 16;
  localparam int BEAT_BYTES = 32;

  // item stream from the tokenizer
  localparam int ITEM_LANES = 4;
  localparam int TEXT_BYTES = 16;
  localparam int OFFSET_BITS = 16;

  // events of a beat that the item picker holds in one list
  localparam int PICK_EVENTS = 12;

  // fields into the assembler
  localparam int JOIN_LANES = 3;

  // keys a matcher may hold between issue and their field leaving the join, one result entry each
  localparam int MATCHER_CREDITS = 16;

  // numbers a converter may hold between accept and their field leaving the join, one entry each
  localparam int CONVERTER_CREDITS = 12;

  // limits
  localparam int MAX_DEPTH = 32;
  localparam int MAX_MESSAGE_BYTES = 16384;
  localparam int MAX_DIGITS = 20;

  // schema tables
  localparam int SCHEMA_BITS = 8;
  localparam int KEY_INDEX_BITS = 9;
  localparam int STASH_ENTRIES = 32;
  localparam int SCOPE_ENTRIES = 64;

  typedef enum logic [3:0] {
    ITEM_OBJ_OPEN = 4'd0,
    ITEM_OBJ_CLOSE = 4'd1,
    ITEM_ARR_OPEN = 4'd2,
    ITEM_ARR_CLOSE = 4'd3,
    ITEM_KEY = 4'd4,
    ITEM_STR = 4'd5,
    ITEM_NUM = 4'd6,
    ITEM_TRUE = 4'd7,
    ITEM_FALSE = 4'd8,
    ITEM_NULL = 4'd9,
    ITEM_END = 4'd10
  } item_kind_t;

  // item flags, by kind
  // KEY: 0 name longer than 16 bytes, 1 name holds a NUL byte
  // STR: 0 first piece, 1 last piece
  // NUM: 0 negative, 1 fraction or exponent, 2 more than 20 digits
  // END: 0 malformed, reason in the text's low byte. The stop holds the low 16 bits of the packet's
  // length (held at 2^20 - 1) and the text's second byte its top four bits
  typedef struct packed {
    item_kind_t kind;
    logic [3:0] flags;
    logic [4:0] len;
    logic [OFFSET_BITS-1:0] start;
    logic [OFFSET_BITS-1:0] stop;
    logic [8*TEXT_BYTES-1:0] text;
  } item_t;

  // malformed message reasons
  localparam logic [3:0] BAD_OPEN_STRING = 4'd1;
  localparam logic [3:0] BAD_UNBALANCED = 4'd2;
  localparam logic [3:0] BAD_DEPTH = 4'd3;
  localparam logic [3:0] BAD_BARE_VALUE = 4'd4;
  localparam logic [3:0] BAD_SYNTAX = 4'd5;
  localparam logic [3:0] BAD_TOO_LONG = 4'd6;

  // scalar types of a field descriptor
  localparam logic [3:0] TYPE_INT32 = 4'd0;
  localparam logic [3:0] TYPE_INT64 = 4'd1;
  localparam logic [3:0] TYPE_UINT32 = 4'd2;
  localparam logic [3:0] TYPE_UINT64 = 4'd3;
  localparam logic [3:0] TYPE_SINT32 = 4'd4;
  localparam logic [3:0] TYPE_SINT64 = 4'd5;
  localparam logic [3:0] TYPE_BOOL = 4'd6;
  localparam logic [3:0] TYPE_ENUM = 4'd7;
  localparam logic [3:0] TYPE_STRING = 4'd8;
  localparam logic [3:0] TYPE_BYTES = 4'd9;
  localparam logic [3:0] TYPE_MESSAGE = 4'd10;

  // descriptor word, as stored in the descriptor table
  typedef struct packed {
    logic [SCHEMA_BITS-1:0] owner;
    logic [SCHEMA_BITS-1:0] child;
    logic [3:0] scalar_type;
    logic repeated;
    logic [2:0] reserved_hi;
    logic [28:0] field;
    logic [10:0] reserved_lo;
  } descriptor_t;

  // number converter result
  typedef struct packed {
    logic [79:0] varint;
    logic [3:0] varint_len;
    logic [79:0] zigzag;
    logic [3:0] zigzag_len;
    logic fits_i32;
    logic fits_u32;
    logic fits_i64;
    logic fits_u64;
  } number_t;

  // a key fused with the item after it, or an item without a key, with the key's lookup and the
  // item's conversion; key_flags and key_start are the key's own flags and offset
  typedef struct packed {
    logic keyed;
    logic [1:0] key_flags;
    logic [OFFSET_BITS-1:0] key_start;
    item_t item;
    logic found;
    descriptor_t descriptor;
    number_t number;
  } field_t;

  // one field's bytes in the assembler's line: its tag, its slot and its value bytes
  localparam int SEGMENTS = 3;

  typedef struct packed {
    logic [28:0] field;
    logic wire_two;
    logic [2:0] tag_len;
    logic slot;
    logic [5:0] slot_length;
    logic [15:0] slot_link;
    logic [127:0] payload;
    logic [4:0] len;
  } segment_t;

  // escape record kinds
  localparam logic [3:0] ESC_UNKNOWN_KEY = 4'd1;
  localparam logic [3:0] ESC_LONG_NAME = 4'd2;
  localparam logic [3:0] ESC_NOT_INTEGER = 4'd3;
  localparam logic [3:0] ESC_BAD_VALUE = 4'd4;
  localparam logic [3:0] ESC_OVERSIZE = 4'd5;
  localparam logic [3:0] ESC_MALFORMED = 4'd6;

  // table access from a ring node, in the core domain
  localparam logic [3:0] TABLE_DIRECTORY = 4'd0;
  localparam logic [3:0] TABLE_KEYS = 4'd1;
  localparam logic [3:0] TABLE_DESCRIPTORS = 4'd2;
  localparam logic [3:0] TABLE_STASH = 4'd3;
  localparam logic [3:0] TABLE_REGISTERS = 4'd0;
  localparam logic [3:0] TABLE_SCOPE = 4'd1;

  typedef struct packed {
    logic write;
    logic [3:0] table_id;
    logic [15:0] address;
    logic [127:0] data;
  } access_t;

endpackage
