// Sizes, field layouts and codes shared by the write coalescer's units.
package hwc_pkg;

  // SIZES
  localparam int LBA_BITS      = 36;
  localparam int TAG_BITS      = 26;
  localparam int SET_BITS      = 7;
  localparam int WAYS          = 8;
  localparam int WAY_BITS      = 3;
  localparam int SLICES        = 4;
  localparam int BANKS         = 2;
  localparam int SLOT_BITS     = 13;                 // {slice, bank, set, way}
  localparam int UNIT_BITS     = 5;
  localparam int UNIT_NUMBERS  = 32;
  localparam int OFFSET_BITS   = 6;
  localparam int UNIT_SECTORS  = 48;
  localparam int OPEN_UNITS    = 16;
  localparam int UNITS_IN_USE  = 21;                 // open plus full or being fetched
  localparam int TAGS          = 64;
  localparam int TAG_ID_BITS   = 6;
  localparam int BEATS_PER_TAG = 16;
  localparam int READS_PER_SECTOR = 8;
  localparam int BEAT_BITS     = 256;
  localparam int TUSER_BITS    = 26;
  localparam int CLEAR_CYCLES  = 128;                // one directory row a cycle
  localparam int TRACKER_ENTRIES = 144;              // sizing parameter, 48 to 144; set from the trial synthesis

  // slice chains and top chains of the scan ports
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS   = 8;
  localparam int SCAN_CHAINS       = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // WAY LAYOUT
  // way[31:6] tag, way[5:3] state, way[2:0] age
  localparam logic [2:0] WAY_FREE   = 3'd0;
  localparam logic [2:0] WAY_STAGED = 3'd1;
  localparam logic [2:0] WAY_STALE  = 3'd2;

  // ALLOCATION PORT REQUEST
  // fe_alloc_data[35:0] lba, [41:36] offset, [46:42] unit, [49:48] kind; other bits are ignored
  localparam logic [1:0] REQ_ALLOC  = 2'd0;
  localparam logic [1:0] REQ_COMMIT = 2'd1;
  localparam logic [1:0] REQ_SEAL   = 2'd2;

  // ALLOCATION PORT RESULT
  // fe_alloc_result_data[12:0] slot, [15:13] status, [21:16] offset, [26:22] unit, [28:27] kind, [31:29] zero
  localparam int ALLOC_RESULT_BITS = 32;
  localparam logic [2:0] RESULT_OK    = 3'd0;
  localparam logic [2:0] RESULT_FULL  = 3'd1;
  localparam logic [2:0] RESULT_BUSY  = 3'd2;
  localparam logic [2:0] RESULT_ORDER = 3'd3;

  // LOOKUP PORT RESULT
  // fe_lookup_result_data[12:0] slot, [14:13] zero, [15] hit
  localparam int LOOKUP_RESULT_BITS = 16;

  // STREAM SIDEBAND
  // seq_tuser = {slot[12:0], error, void, unit[4:0], offset[5:0]}

  // SLICE INTERNAL OPERATIONS
  localparam logic [1:0] INT_FETCH   = 2'd0;
  localparam logic [1:0] INT_CREDIT  = 2'd1;
  localparam logic [1:0] INT_RELEASE = 2'd2;

  // slice result codes of internal operations
  localparam logic [1:0] INT_DONE_STAGED = 2'd0;     // fetch: entry inserted
  localparam logic [1:0] INT_DONE_STALE  = 2'd1;     // fetch: way freed, sector void
  localparam logic [1:0] INT_DONE_FREED  = 2'd2;     // credit or release: entry and way freed
  localparam logic [1:0] INT_NOT_FOUND   = 2'd3;     // credit or release without entry, fetch of a free way

  // slice result codes of front-end operations
  localparam logic [1:0] DIR_DONE      = 2'd0;       // allocation placed, or lookup hit
  localparam logic [1:0] DIR_FULL      = 2'd1;       // allocation found no free way
  localparam logic [1:0] DIR_MISS      = 2'd2;       // lookup found no staged way

  // HASH
  // index = lba[9:0] ^ fold(tag), with tag = lba[35:10]; index = {set, bank, slice}
  function automatic logic [9:0] fold(input logic [TAG_BITS-1:0] tag);
    fold = tag[9:0] ^ tag[19:10] ^ {4'd0, tag[25:20]};
  endfunction

  function automatic logic [9:0] lba_index(input logic [LBA_BITS-1:0] lba);
    lba_index = lba[9:0] ^ fold(lba[35:10]);
  endfunction

endpackage
