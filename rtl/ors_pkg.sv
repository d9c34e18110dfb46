// Calabar-ORS shared types

package ors_pkg;

  // field widths
  localparam int DOMAIN_W   = 12;
  localparam int TAG_W      = 11;
  localparam int HANDLE_W   = 20;
  localparam int LENGTH_W   = 14;
  localparam int PORT_W     = 5;
  localparam int DEFICIT_W  = 15;
  localparam int QUANTUM_W  = 14;
  localparam int CREDIT_W   = 12;
  localparam int CONTEXTS   = 19;
  localparam int CTX_W      = 5;

  // sizes
  localparam int DOMAINS      = 4096;
  localparam int TAGS         = 2048;
  localparam int PORTS        = 32;
  localparam int STATE_BANKS  = 8;
  localparam int DESC_BANKS   = 8;
  localparam int LINK_BANKS   = 4;
  localparam int LEAF_WORDS   = 64;
  localparam int STATE_WORDS  = 256;

  // quantum limits in bytes
  localparam logic [QUANTUM_W-1:0] QUANTUM_MAX   = 14'd9216;
  localparam logic [QUANTUM_W-1:0] QUANTUM_RESET = 14'd2048;

  // one domain's half of a state word
  typedef struct packed {
    logic [25:0]          spare;
    logic                 nonempty;
    logic [DEFICIT_W-1:0] deficit;
    logic [TAG_W-1:0]     tail;
    logic [TAG_W-1:0]     head;
  } domain_state_t;

  // descriptor word
  typedef struct packed {
    logic [LENGTH_W-1:0] length;
    logic [HANDLE_W-1:0] handle;
  } descriptor_t;

  // operations served by a state bank
  typedef enum logic [2:0] {
    STATE_ENQUEUE = 3'd0,  // append tag, link write first when not empty
    STATE_VISIT   = 3'd1,  // read for a visit, no write
    STATE_COMMIT  = 3'd2,  // read, park, write what the context decides
    STATE_UPDATE  = 3'd3,  // write head and deficit, keep tail
    STATE_FIXUP   = 3'd4   // write head and deficit after a moved tail
  } state_op_e;

  typedef struct packed {
    state_op_e            op;
    logic [DOMAIN_W-1:0]  domain;
    logic [TAG_W-1:0]     tag;       // enqueue: new tag; update, fixup: new head
    logic [DEFICIT_W-1:0] deficit;   // update, fixup
    logic [CTX_W-1:0]     ctx;       // visit, commit, update, fixup
  } state_request_t;

  // read data back to a context, for visit and commit
  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    domain_state_t    state;
  } state_response_t;

  // outcome of a parked commit, sent by its context
  typedef enum logic [1:0] {
    COMMIT_KEEP  = 2'd0,  // tail not released: head stays the old tail, new deficit
    COMMIT_EMPTY = 2'd1,  // tail released and unchanged: list empty
    COMMIT_MOVED = 2'd2   // tail released and moved: a fix-up follows, no head change yet
  } commit_outcome_e;

  typedef struct packed {
    commit_outcome_e      outcome;
    logic [DEFICIT_W-1:0] deficit;
  } commit_decision_t;

  // head changes from state banks to the tag status unit
  typedef enum logic [1:0] {
    HEAD_ENQUEUE   = 2'd0,  // an enqueue made tag the head of an idle domain
    HEAD_VISIT_END = 2'd1,  // a visit ended with tag as head
    HEAD_EMPTY     = 2'd2   // a visit ended on an empty list
  } head_kind_e;

  typedef struct packed {
    head_kind_e          kind;
    logic [DOMAIN_W-1:0] domain;
    logic [TAG_W-1:0]    tag;
  } head_change_t;

  // events from the tag status unit to the ready finder
  typedef enum logic [1:0] {
    EVENT_SET     = 2'd0,  // domain ready, not in a visit
    EVENT_CLEAR   = 2'd1,  // visit over, domain not ready
    EVENT_UNMASK  = 2'd2   // visit over, domain still ready
  } event_kind_e;

  typedef struct packed {
    event_kind_e         kind;
    logic [DOMAIN_W-1:0] domain;
  } ready_event_t;

  // descriptor bank traffic
  typedef struct packed {
    logic                write;
    logic [TAG_W-1:0]    tag;
    logic [CTX_W-1:0]    ctx;
    descriptor_t         descriptor;
  } desc_request_t;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    descriptor_t      descriptor;
  } desc_response_t;

  // link bank traffic
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [TAG_W-1:0] next;
  } link_write_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [CTX_W-1:0] ctx;
  } link_read_t;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [TAG_W-1:0] next;
  } link_response_t;

  // visit handed from the finder to the release engine
  typedef struct packed {
    logic [DOMAIN_W-1:0] domain;
  } visit_start_t;

  // state bank of a domain
  function automatic logic [2:0] state_bank_of(input logic [DOMAIN_W-1:0] domain);
    return domain[2:0] ^ domain[9:7];
  endfunction

  // port of a domain
  function automatic logic [PORT_W-1:0] port_of(input logic [DOMAIN_W-1:0] domain);
    return domain[11:7];
  endfunction

endpackage
