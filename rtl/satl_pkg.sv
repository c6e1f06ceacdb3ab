// ============================================================================
// satl_pkg.sv : shared types of the bridge units
// ============================================================================

package satl_pkg;

  // command kinds at issue
  typedef enum logic [2:0] {
    KIND_NCQ_READ  = 3'd0,
    KIND_NCQ_WRITE = 3'd1,
    KIND_DSM_TRIM  = 3'd2,
    KIND_NON_DATA  = 3'd3,
    KIND_PIO_IN    = 3'd4,
    KIND_PIO_OUT   = 3'd5,
    KIND_DMA_IN    = 3'd6,
    KIND_DMA_OUT   = 3'd7
  } cmd_kind_e;

  // command handed to a drive port
  typedef struct packed {
    logic [4:0]  slot;
    cmd_kind_e   kind;
    logic [15:0] stream;
    logic [7:0]  command;
    logic [15:0] features;
    logic [15:0] count;
    logic [47:0] lba;
    logic [7:0]  device;
    logic [16:0] blocks;
    logic [12:0] param_bytes;
    logic        ck_cond;
  } ata_cmd_t;

  // how a command ended
  typedef enum logic [2:0] {
    END_GOOD         = 3'd0,
    END_CK_COND      = 3'd1,
    END_ATA_ERROR    = 3'd2,
    END_NCQ_ABORT    = 3'd3,
    END_RESET        = 3'd4,
    END_NO_DRIVE     = 3'd5,
    END_INVALID_LIST = 3'd6,
    END_LBA_RANGE    = 3'd7
  } end_kind_e;

  // completion from a drive port
  typedef struct packed {
    logic [4:0]  slot;
    end_kind_e   kind;
    logic        taskfile_valid;
    logic [7:0]  status;
    logic [7:0]  error;
    logic [15:0] count;
    logic [47:0] lba;
    logic [7:0]  device;
  } ata_done_t;

  // response of the microcontroller to a forwarded command
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  status;
    logic [3:0]  sense_key;
    logic [7:0]  asc;
    logic [7:0]  ascq;
  } mcu_rsp_t;

endpackage
