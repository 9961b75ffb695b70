// ---------------------------------------------------------------------------
// sdram_pkg.sv : channel to SDRAM controller command codes
// ---------------------------------------------------------------------------
package sdram_pkg;

  typedef enum logic [1:0] {
    SD_READ_BUCKET = 2'd0,   // 40 words, returned as 10 words of 128 bits
    SD_WRITE_SLOT  = 2'd1,   // 10 words, metadata byte 0 masked
    SD_WRITE_FLAGS = 2'd2,   // slot 0 metadata byte 0 only
    SD_CLEAR_LOST  = 2'd3    // table reloaded, clears the lost status
  } sd_kind_t;

  localparam int SD_DATA_W = 320;

  typedef struct packed {
    sd_kind_t              kind;
    logic [18:0]           bucket;
    logic [1:0]            slot;
    logic [SD_DATA_W-1:0]  data;    // slot image, or byte 0 in [7:0]
  } sd_cmd_t;

endpackage
