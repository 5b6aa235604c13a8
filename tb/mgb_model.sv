package mgb_model;

  localparam int PORTS = 8;
  localparam int SETS = 256;
  localparam int NODES = 256;
  localparam int TEMPLATES = 64;

  // ADDRESS MAP
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL = 16'h0001;
  localparam bit [15:0] ADDRESS_DRAIN = 16'h0002;
  localparam bit [15:0] ADDRESS_HEADERS = 16'h0008;
  localparam bit [15:0] ADDRESS_HITS = 16'h0009;
  localparam bit [15:0] ADDRESS_MISSES = 16'h000A;
  localparam bit [15:0] KEY_A_BASE = 16'h1000;
  localparam bit [15:0] KEY_B_BASE = 16'h1800;
  localparam bit [15:0] MLID_BASE = 16'h2000;
  localparam bit [15:0] SLICE_BASE = 16'h8000;

  localparam bit [11:0] HEAD_BASE = 12'h000;
  localparam bit [11:0] NODE_BASE = 12'h400;
  localparam bit [11:0] TEMPLATE_BASE = 12'h800;
  localparam bit [11:0] SLICE_COPIES = 12'hC00;
  localparam bit [11:0] SLICE_HEADERS = 12'hC01;
  localparam bit [11:0] SLICE_EMPTY = 12'hC02;
  localparam bit [11:0] SLICE_DRAIN = 12'hC03;
  localparam bit [11:0] SLICE_PORT = 12'hC04;
  localparam bit [11:0] SLICE_DISCARDS = 12'hC05;

  localparam bit [31:0] BLOCK_ID = 32'h4D474201;

  // RAM KINDS
  typedef enum int {
    RAM_NONE,
    RAM_KEY_A,
    RAM_KEY_B,
    RAM_MLID,
    RAM_HEAD,
    RAM_NODE,
    RAM_TEMPLATE
  } ram_kind_t;

  typedef struct {
    ram_kind_t kind;
    int slice;                                  // -1 for the top
    int row;
    int word;
    int last_word;
  } ram_word_t;

  function automatic bit [15:0] key_a_address(int set, int word);
    return KEY_A_BASE + 16'(8 * set + word);
  endfunction

  function automatic bit [15:0] key_b_address(int set, int word);
    return KEY_B_BASE + 16'(8 * set + word);
  endfunction

  function automatic bit [15:0] mlid_address(int set, int word);
    return MLID_BASE + 16'(2 * set + word);
  endfunction

  function automatic bit [15:0] slice_address(int slice, bit [11:0] local_address);
    return SLICE_BASE + 16'(16'h1000 * slice) + 16'(local_address);
  endfunction

  function automatic bit [15:0] head_address(int slice, int set, int word);
    return slice_address(slice, HEAD_BASE + 12'(2 * set + word));
  endfunction

  function automatic bit [15:0] node_address(int slice, int node, int word);
    return slice_address(slice, NODE_BASE + 12'(4 * node + word));
  endfunction

  function automatic bit [15:0] template_address(int slice, int index, int word);
    return slice_address(slice, TEMPLATE_BASE + 12'(8 * index + word));
  endfunction

  function automatic ram_word_t decode_ram(bit [15:0] address);
    ram_word_t result;
    bit [11:0] local_address;
    result.kind = RAM_NONE;
    result.slice = -1;
    result.row = 0;
    result.word = 0;
    result.last_word = 0;

    if (address >= KEY_A_BASE && address < KEY_B_BASE) begin
      result.kind = RAM_KEY_A;
      result.row = int'(address[10:3]);
      result.word = int'(address[2:0]);
      result.last_word = 7;
    end else if (address >= KEY_B_BASE && address < MLID_BASE) begin
      result.kind = RAM_KEY_B;
      result.row = int'(address[10:3]);
      result.word = int'(address[2:0]);
      result.last_word = 7;
    end else if (address >= MLID_BASE && address < MLID_BASE + 16'h0200) begin
      result.kind = RAM_MLID;
      result.row = int'(address[8:1]);
      result.word = int'(address[0]);
      result.last_word = 1;
    end else if (address[15]) begin
      local_address = address[11:0];
      result.slice = int'(address[14:12]);
      if (local_address < 12'h200) begin
        result.kind = RAM_HEAD;
        result.row = int'(local_address[8:1]);
        result.word = int'(local_address[0]);
        result.last_word = 1;
      end else if (local_address >= NODE_BASE && local_address < TEMPLATE_BASE) begin
        result.kind = RAM_NODE;
        result.row = int'(local_address[9:2]);
        result.word = int'(local_address[1:0]);
        result.last_word = 3;
      end else if (local_address >= TEMPLATE_BASE && local_address < 12'hA00) begin
        result.kind = RAM_TEMPLATE;
        result.row = int'(local_address[8:3]);
        result.word = int'(local_address[2:0]);
        result.last_word = 7;
      end
    end
    return result;
  endfunction

  // RESERVED BITS
  // Software writes reserved fields as zero.
  function automatic bit [31:0] clear_reserved(ram_kind_t kind, int word, bit [31:0] data);
    case (kind)
      RAM_HEAD: return data & 32'h80FF_80FF;
      RAM_NODE: begin
        if (word == 1)
          return data & ~32'h7E00_C000;
        if (word == 3)
          return data & ~32'h7FFF_C000;
        return data;
      end
      RAM_TEMPLATE: return (word == 0) ? data & 32'hFFFF_FF00 : data;
      default: return data;
    endcase
  endfunction

  function automatic bit [255:0] clear_reserved_row(ram_kind_t kind, bit [255:0] row);
    for (int w = 0; w < 8; w++)
      row[32 * w +: 32] = clear_reserved(kind, w, row[32 * w +: 32]);
    return row;
  endfunction

  // ROW FORMATS
  typedef struct packed {
    bit valid;
    bit [15:0] lid;
    bit [23:0] qp;
    bit [5:0] template_index;
  } member_t;

  function automatic bit [15:0] head_entry(bit valid, bit [7:0] first_node);
    return {valid, 7'd0, first_node};
  endfunction

  function automatic bit [127:0] node_row(member_t first, member_t second, bit [7:0] next_node,
                                          bit end_of_chain);
    bit [127:0] row;
    row = '0;
    row[15:0] = first.lid;
    row[39:16] = first.qp;
    row[45:40] = first.template_index;
    row[55:48] = next_node;
    row[56] = end_of_chain;
    row[63] = first.valid;
    row[79:64] = second.lid;
    row[103:80] = second.qp;
    row[109:104] = second.template_index;
    row[127] = second.valid;
    return row;
  endfunction

  function automatic member_t node_member(bit [127:0] row, int slot);
    member_t member;
    if (slot == 0) begin
      member.valid = row[63];
      member.lid = row[15:0];
      member.qp = row[39:16];
      member.template_index = row[45:40];
    end else begin
      member.valid = row[127];
      member.lid = row[79:64];
      member.qp = row[103:80];
      member.template_index = row[109:104];
    end
    return member;
  endfunction

  // WINDOW LAYOUT
  typedef bit [7:0] window_bytes_t [64];

  function automatic window_bytes_t unpack_window(bit [511:0] window);
    window_bytes_t bytes;
    for (int i = 0; i < 64; i++)
      bytes[i] = window[511 - 8 * i -: 8];
    return bytes;
  endfunction

  function automatic bit [511:0] pack_window(window_bytes_t bytes);
    bit [511:0] window;
    for (int i = 0; i < 64; i++)
      window[511 - 8 * i -: 8] = bytes[i];
    return window;
  endfunction

  function automatic int l3_offset(bit [63:0] meta);
    case (meta[1:0])
      2'd0: return 8;
      2'd1: return 14;
      2'd2: return 18;
      default: return 22;
    endcase
  endfunction

  // Bytes at 64 and beyond lie outside the window, so they are skipped.
  function automatic void put_field(ref window_bytes_t bytes, input int first, input int count,
                                    input bit [127:0] value);
    for (int i = 0; i < count; i++)
      if (first + i < 64)
        bytes[first + i] = value[8 * (count - 1 - i) +: 8];
  endfunction

  function automatic bit [127:0] get_field(window_bytes_t bytes, int first, int count);
    bit [127:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      if (first + i < 64)
        value = {value[119:0], bytes[first + i]};
      else
        value = {value[119:0], 8'h00};
    return value;
  endfunction

  // GROUP IDENTIFIER
  function automatic bit [127:0] group_id(bit [511:0] header, bit [63:0] meta);
    window_bytes_t bytes;
    int offset;
    bit [31:0] group_address;
    bit [127:0] address;
    bit [3:0] scope;
    bit [15:0] partition;
    bytes = unpack_window(header);
    offset = l3_offset(meta);
    scope = meta[47:44];
    partition = meta[63:48];
    case (meta[3:2])
      2'd0: begin
        group_address = get_field(bytes, offset + 16, 4);
        return {8'hFF, 4'h1, scope, 16'h401B, partition, 48'h0, 4'h0, group_address[27:0]};
      end
      2'd1: begin
        address = get_field(bytes, offset + 24, 16);
        return {8'hFF, 4'h1, scope, 16'h601B, partition, address[79:0]};
      end
      2'd2: return get_field(bytes, offset + 24, 16);
      default: return '0;
    endcase
  endfunction

  function automatic bit [7:0] set_hash(bit [127:0] mgid);
    bit [7:0] hash;
    hash = '0;
    for (int i = 0; i < 16; i++)
      hash ^= mgid[8 * i +: 8];
    return hash;
  endfunction

  // CHECKSUM UPDATE
  function automatic bit [15:0] ones_add(bit [15:0] left, bit [15:0] right);
    bit [16:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic bit [15:0] checksum_update(bit [15:0] checksum, bit [15:0] old_words [3],
                                                bit [15:0] new_words [3]);
    bit [15:0] sum;
    sum = ~checksum;
    for (int i = 0; i < 3; i++) begin
      sum = ones_add(sum, ~old_words[i]);
      sum = ones_add(sum, new_words[i]);
    end
    return ~sum;
  endfunction

  // REWRITE
  function automatic bit [511:0] rewrite(bit [511:0] header, bit [63:0] meta, member_t member,
                                         bit [255:0] template_value);
    window_bytes_t original;
    window_bytes_t bytes;
    int offset;
    bit [47:0] source_mac;
    bit [15:0] vlan;
    bit [127:0] address;
    bit [15:0] partition;
    bit [31:0] queue_key;
    bit [7:0] traffic_class;
    bit [15:0] old_words [3];
    bit [15:0] new_words [3];
    bit [15:0] checksum;

    original = unpack_window(header);
    bytes = original;
    offset = l3_offset(meta);
    source_mac = template_value[255:208];
    vlan = template_value[207:192];
    address = template_value[191:64];
    partition = template_value[63:48];
    queue_key = template_value[47:16];
    traffic_class = template_value[15:8];

    // Link layer
    if (meta[1:0] == 2'd0) begin
      put_field(bytes, 2, 2, 128'(member.lid));
    end else begin
      put_field(bytes, 6, 6, 128'(source_mac));
      if (meta[1:0] != 2'd1)
        put_field(bytes, 14, 2, 128'({vlan[15:12], member.lid[11:0]}));
    end

    // Network layer
    case (meta[3:2])
      2'd0: begin
        bytes[offset + 1] = traffic_class;
        put_field(bytes, offset + 12, 4, 128'(address[31:0]));
        for (int i = 0; i < 3; i++) begin
          int position;
          position = (i == 0) ? offset : offset + 12 + 2 * (i - 1);
          old_words[i] = {original[position], original[position + 1]};
          new_words[i] = {bytes[position], bytes[position + 1]};
        end
        checksum = {original[offset + 10], original[offset + 11]};
        put_field(bytes, offset + 10, 2, 128'(checksum_update(checksum, old_words, new_words)));
      end
      2'd1, 2'd2: begin
        bytes[offset][3:0] = traffic_class[7:4];
        bytes[offset + 1][7:4] = traffic_class[3:0];
        put_field(bytes, offset + 8, 16, address);
        if (meta[3:2] == 2'd2) begin
          put_field(bytes, offset + 42, 2, 128'(partition));
          put_field(bytes, offset + 45, 3, 128'(member.qp));
          put_field(bytes, offset + 52, 4, 128'(queue_key));
        end
      end
      default: ;
    endcase
    return pack_window(bytes);
  endfunction

  function automatic bit [63:0] copy_meta(bit [63:0] meta, member_t member, bit [15:0] mlid);
    return {member.lid, member.qp, mlid, meta[7:0]};
  endfunction

  // PREDICTED COPY
  typedef struct {
    bit [511:0] header;
    bit [63:0] meta;
    int unsigned serial;                        // ingress order of its header
    int unsigned index;                         // position in the chain on its port
    int unsigned count;                         // copies of its header on its port
    bit after_empty_node;                       // a node without members precedes it
    longint taken_cycle;
  } copy_t;

  // PORT.DISCARD AS SEEN AT THE PORT
  // A write of PORT acts at a core edge that the bench cannot see, somewhere between
  // its request and its acknowledge, so a write in flight has a phase of its own.
  typedef enum int {
    DISCARD_OFF,
    DISCARD_SETTING,
    DISCARD_ON,
    DISCARD_CLEARING
  } discard_phase_t;

  // STATUS BITS AS SEEN AT THE PORT
  // DRAIN.WAITING and PORT.DISCARDED move at core edges that the bench sees only in part,
  // so the model knows each bit only while no event that moves it can be in flight.
  typedef enum int {
    STATUS_CLEAR,
    STATUS_SET,
    STATUS_EITHER
  } status_t;

  // REFERENCE MODEL
  class mgb_reference;

    // Top tables
    bit [255:0] key_a [SETS];
    bit [255:0] key_b [SETS];
    bit [63:0] mlid [SETS];
    bit key_a_known [SETS];
    bit key_b_known [SETS];
    bit mlid_known [SETS];
    bit [31:0] top_staging [7];
    bit top_staging_known [7];

    // Slice tables
    bit [63:0] head [PORTS][SETS];
    bit [127:0] node [PORTS][NODES];
    bit [255:0] template_row [PORTS][TEMPLATES];
    bit head_known [PORTS][SETS];
    bit node_known [PORTS][NODES];
    bit template_known [PORTS][TEMPLATES];
    bit [31:0] slice_staging [PORTS][7];
    bit slice_staging_known [PORTS][7];

    // Registers
    bit enable;
    bit [7:0] drain_number;
    bit [31:0] headers;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] slice_copies [PORTS];
    bit [31:0] slice_headers [PORTS];
    bit [31:0] slice_empty [PORTS];
    bit slice_discard [PORTS];                  // PORT.DISCARD
    bit [31:0] slice_discards [PORTS];
    status_t marker_waiting;                    // DRAIN.WAITING
    status_t slice_discarded [PORTS];           // PORT.DISCARDED
    bit discarded_clean [PORTS];                // every discard resolved later came after the last clear
    int unsigned clear_serial [PORTS];          // first header taken after that clear was acknowledged

    // Copy ports
    discard_phase_t discard_phase [PORTS];
    bit discard_withdrawn [PORTS];              // the offered copy fell when DISCARD took effect
    bit discard_unsure [PORTS];                 // copies at the head of the queue may be gone unseen
    int unsigned resume_serial [PORTS];         // first header taken after DISCARD was known clear

    // Last prediction
    copy_t predicted [PORTS][$];
    bit last_hit;
    bit [9:0] last_group;
    bit [15:0] last_mlid;
    string problem;

    function new();
      for (int s = 0; s < SETS; s++) begin
        key_a[s] = '0;
        key_b[s] = '0;
        mlid[s] = '0;
        key_a_known[s] = 0;
        key_b_known[s] = 0;
        mlid_known[s] = 0;
      end
      for (int k = 0; k < PORTS; k++) begin
        for (int s = 0; s < SETS; s++) begin
          head[k][s] = '0;
          head_known[k][s] = 0;
        end
        for (int n = 0; n < NODES; n++) begin
          node[k][n] = '0;
          node_known[k][n] = 0;
        end
        for (int t = 0; t < TEMPLATES; t++) begin
          template_row[k][t] = '0;
          template_known[k][t] = 0;
        end
        for (int w = 0; w < 7; w++) begin
          slice_staging[k][w] = '0;
          slice_staging_known[k][w] = 0;
        end
      end
      for (int w = 0; w < 7; w++) begin
        top_staging[w] = '0;
        top_staging_known[w] = 0;
      end
      problem = "";
      core_reset();
    endfunction

    // Tables and staging kept
    function void core_reset();
      enable = 0;
      drain_number = '0;
      headers = '0;
      hits = '0;
      misses = '0;
      marker_waiting = STATUS_CLEAR;
      for (int k = 0; k < PORTS; k++) begin
        slice_discarded[k] = STATUS_CLEAR;
        discarded_clean[k] = 1;
        clear_serial[k] = 0;
        slice_copies[k] = '0;
        slice_headers[k] = '0;
        slice_empty[k] = '0;
        slice_discard[k] = 0;
        slice_discards[k] = '0;
        discard_phase[k] = DISCARD_OFF;
        discard_withdrawn[k] = 0;
        discard_unsure[k] = 0;
        resume_serial[k] = '1;
      end
    endfunction

    // STAGING
    function bit staging_known(int slice, int word);
      return (slice < 0) ? top_staging_known[word] : slice_staging_known[slice][word];
    endfunction

    function bit [31:0] staging_word(int slice, int word);
      return (slice < 0) ? top_staging[word] : slice_staging[slice][word];
    endfunction

    function void forget_staging(int slice, int word);
      if (slice < 0)
        top_staging_known[word] = 0;
      else
        slice_staging_known[slice][word] = 0;
    endfunction

    // RAM ROWS
    function bit [255:0] ram_row(ram_word_t location);
      case (location.kind)
        RAM_KEY_A: return key_a[location.row];
        RAM_KEY_B: return key_b[location.row];
        RAM_MLID: return 256'(mlid[location.row]);
        RAM_HEAD: return 256'(head[location.slice][location.row]);
        RAM_NODE: return 256'(node[location.slice][location.row]);
        RAM_TEMPLATE: return template_row[location.slice][location.row];
        default: return '0;
      endcase
    endfunction

    function bit ram_row_known(ram_word_t location);
      case (location.kind)
        RAM_KEY_A: return key_a_known[location.row];
        RAM_KEY_B: return key_b_known[location.row];
        RAM_MLID: return mlid_known[location.row];
        RAM_HEAD: return head_known[location.slice][location.row];
        RAM_NODE: return node_known[location.slice][location.row];
        RAM_TEMPLATE: return template_known[location.slice][location.row];
        default: return 1;
      endcase
    endfunction

    function void set_ram_row(ram_word_t location, bit [255:0] value, bit known);
      case (location.kind)
        RAM_KEY_A: begin
          key_a[location.row] = value;
          key_a_known[location.row] = known;
        end
        RAM_KEY_B: begin
          key_b[location.row] = value;
          key_b_known[location.row] = known;
        end
        RAM_MLID: begin
          mlid[location.row] = value[63:0];
          mlid_known[location.row] = known;
        end
        RAM_HEAD: begin
          head[location.slice][location.row] = value[63:0];
          head_known[location.slice][location.row] = known;
        end
        RAM_NODE: begin
          node[location.slice][location.row] = value[127:0];
          node_known[location.slice][location.row] = known;
        end
        RAM_TEMPLATE: begin
          template_row[location.slice][location.row] = value;
          template_known[location.slice][location.row] = known;
        end
        default: ;
      endcase
    endfunction

    // The row that a write of its last word would commit.
    function bit [255:0] committed_row(ram_word_t location, bit [31:0] data, output bit known);
      bit [255:0] row;
      row = '0;
      known = 1;
      for (int w = 0; w < location.last_word; w++) begin
        row[32 * w +: 32] = staging_word(location.slice, w);
        known &= staging_known(location.slice, w);
      end
      row[32 * location.last_word +: 32] = data;
      return row;
    endfunction

    // REGISTER WRITE
    function void write_register(bit [15:0] address, bit [31:0] data);
      ram_word_t location;
      bit [255:0] row;
      bit known;
      location = decode_ram(address);
      if (location.kind != RAM_NONE) begin
        if (location.word < location.last_word) begin
          if (location.slice < 0) begin
            top_staging[location.word] = data;
            top_staging_known[location.word] = 1;
          end else begin
            slice_staging[location.slice][location.word] = data;
            slice_staging_known[location.slice][location.word] = 1;
          end
        end else begin
          row = committed_row(location, data, known);
          set_ram_row(location, row, known);
        end
        return;
      end

      if (address[15]) begin
        int slice;
        slice = int'(address[14:12]);
        case (address[11:0])
          SLICE_COPIES: slice_copies[slice] = data;
          SLICE_HEADERS: slice_headers[slice] = data;
          SLICE_EMPTY: slice_empty[slice] = data;
          SLICE_PORT: slice_discard[slice] = data[0];
          SLICE_DISCARDS: slice_discards[slice] = data;
          default: ;
        endcase
        return;
      end

      case (address)
        ADDRESS_CTRL: enable = data[0];
        ADDRESS_DRAIN: drain_number = data[7:0];
        ADDRESS_HEADERS: headers = data;
        ADDRESS_HITS: hits = data;
        ADDRESS_MISSES: misses = data;
        default: ;
      endcase
    endfunction

    // REGISTER READ
    // Returns 0 for a value that the model cannot know, such as an unwritten row or a
    // slice drain number, which depends on timing inside the slice.
    function bit read_register(bit [15:0] address, output bit [31:0] data);
      ram_word_t location;
      bit [255:0] row;
      data = '0;
      location = decode_ram(address);
      if (location.kind != RAM_NONE) begin
        row = ram_row(location);
        data = row[32 * location.word +: 32];
        return ram_row_known(location);
      end

      if (address[15]) begin
        int slice;
        slice = int'(address[14:12]);
        case (address[11:0])
          SLICE_COPIES: data = slice_copies[slice];
          SLICE_HEADERS: data = slice_headers[slice];
          SLICE_EMPTY: data = slice_empty[slice];
          SLICE_DRAIN: return 0;
          SLICE_PORT: data = {30'd0, slice_discarded[slice] == STATUS_SET, slice_discard[slice]};
          SLICE_DISCARDS: data = slice_discards[slice];
          default: ;
        endcase
        return 1;
      end

      case (address)
        ADDRESS_ID: data = BLOCK_ID;
        ADDRESS_CTRL: data = {31'd0, enable};
        ADDRESS_DRAIN: data = {23'd0, marker_waiting == STATUS_SET, drain_number};
        ADDRESS_HEADERS: data = headers;
        ADDRESS_HITS: data = hits;
        ADDRESS_MISSES: data = misses;
        default: ;
      endcase
      return 1;
    endfunction

    // Status bit of a register, and its place in the word
    function status_t status_of(bit [15:0] address, output bit [31:0] mask);
      mask = '0;
      if (address == ADDRESS_DRAIN) begin
        mask[8] = 1;
        return marker_waiting;
      end
      // A discarding port drops copies that the model resolves only later
      if (address[15] && address[11:0] == SLICE_PORT) begin
        int port;
        port = int'(address[14:12]);
        mask[1] = 1;
        if (slice_discarded[port] == STATUS_CLEAR && (discard_phase[port] != DISCARD_OFF || discard_unsure[port]))
          return STATUS_EITHER;
        return slice_discarded[port];
      end
      return STATUS_CLEAR;
    endfunction

    // A clear of DISCARDED is clean when no discard on its port can be unresolved or in
    // flight around its edge. After an unclean clear the bit is set again only by the
    // copy of a header taken after the clear was acknowledged, which cannot have been
    // discarded before the clearing edge.
    function void clear_discarded(int port, bit clean, int unsigned next_serial);
      slice_discarded[port] = clean ? STATUS_CLEAR : STATUS_EITHER;
      discarded_clean[port] = clean;
      clear_serial[port] = next_serial;
    endfunction

    // LOOKUP
    function bit lookup(bit [511:0] header, bit [63:0] meta, output bit [9:0] group,
                        output bit [15:0] group_mlid);
      bit [127:0] mgid;
      bit [7:0] set;
      bit [127:0] way_key;
      group = '0;
      group_mlid = '0;
      if (meta[3:2] == 2'd3)
        return 0;
      mgid = group_id(header, meta);
      set = set_hash(mgid);
      if (!key_a_known[set] || !key_b_known[set] || !mlid_known[set])
        problem = $sformatf("key or MLID row of set %0d read before it was written", set);
      for (int way = 0; way < 4; way++) begin
        way_key = (way < 2) ? key_a[set][128 * way +: 128] : key_b[set][128 * (way - 2) +: 128];
        if (way_key[127:120] == 8'hFF && way_key == mgid) begin
          group = {set, 2'(way)};
          group_mlid = mlid[set][16 * way +: 16];
          return 1;
        end
      end
      return 0;
    endfunction

    // CHAIN WALK
    // Members of the group on one port, in chain order, each marked when a node with no
    // member lies between it and the member before.
    function void chain_members(int port, bit [9:0] group, ref member_t members [$],
                                ref bit after_empty [$]);
      bit [15:0] entry;
      int current;
      int visited;
      bit [127:0] row;
      member_t member;
      bit empty_seen;
      members.delete();
      after_empty.delete();
      empty_seen = 0;
      if (!head_known[port][group[9:2]])
        problem = $sformatf("head row %0d of slice %0d read before it was written", group[9:2], port);
      entry = head[port][group[9:2]][16 * group[1:0] +: 16];
      if (!entry[15])
        return;
      current = int'(entry[7:0]);
      visited = 0;
      forever begin
        if (!node_known[port][current])
          problem = $sformatf("node %0d of slice %0d read before it was written", current, port);
        row = node[port][current];
        if (!row[63] && !row[127])
          empty_seen = 1;
        for (int slot = 0; slot < 2; slot++) begin
          member = node_member(row, slot);
          if (member.valid) begin
            if (!template_known[port][member.template_index])
              problem = $sformatf("template %0d of slice %0d read before it was written",
                                  member.template_index, port);
            members.push_back(member);
            after_empty.push_back(empty_seen);
            empty_seen = 0;
          end
        end
        visited++;
        if (row[56])
          break;
        if (visited >= NODES) begin
          problem = $sformatf("chain of group %0d on slice %0d does not end", group, port);
          break;
        end
        current = int'(row[55:48]);
      end
    endfunction

    // Walk cycles of the chain on one port, each marked when it issues a copy. A node with
    // two members takes two cycles, and a node with none takes one.
    function void chain_steps(int port, bit [9:0] group, ref bit steps [$]);
      bit [15:0] entry;
      int current;
      bit [127:0] row;
      steps.delete();
      entry = head[port][group[9:2]][16 * group[1:0] +: 16];
      if (!entry[15])
        return;
      current = int'(entry[7:0]);
      for (int visited = 0; visited < NODES; visited++) begin
        row = node[port][current];
        if (row[63] && row[127]) begin
          steps.push_back(1);
          steps.push_back(1);
        end else begin
          steps.push_back(row[63] || row[127]);
        end
        if (row[56])
          break;
        current = int'(row[55:48]);
      end
    endfunction

    function bit head_valid(int port, bit [9:0] group);
      return head[port][group[9:2]][16 * group[1:0] + 15];
    endfunction

    // HEADER TAKEN AT THE INGRESS PORT
    function void take_header(bit [511:0] header, bit [63:0] meta, int unsigned serial,
                              longint cycle);
      member_t members [$];
      bit after_empty [$];
      copy_t copy;
      for (int k = 0; k < PORTS; k++)
        predicted[k].delete();
      headers++;
      last_hit = lookup(header, meta, last_group, last_mlid);
      if (!last_hit) begin
        misses++;
        return;
      end
      hits++;
      for (int k = 0; k < PORTS; k++) begin
        if (!head_valid(k, last_group)) begin
          slice_empty[k]++;
          continue;
        end
        slice_headers[k]++;
        chain_members(k, last_group, members, after_empty);
        foreach (members[i]) begin
          copy.header = rewrite(header, meta, members[i], template_row[k][members[i].template_index]);
          copy.meta = copy_meta(meta, members[i], last_mlid);
          copy.serial = serial;
          copy.index = i;
          copy.count = members.size();
          copy.after_empty_node = after_empty[i];
          copy.taken_cycle = cycle;
          predicted[k].push_back(copy);
        end
      end
    endfunction

    function void count_copy(int port);
      slice_copies[port]++;
    endfunction

    // PORT DISCARD
    // While a set is in flight the port still transfers in order, and the offered copy
    // may fall once, at the edge at which DISCARD takes effect. From then on, every copy
    // that reaches the output stage is discarded until a clear acts. The port shows that
    // moment only by offering a copy again, so every copy due before that one was
    // discarded. A copy of a header taken after the clear was acknowledged reaches the
    // output stage after the clear acted, so it can never be among them.
    function void start_port_write(int port, bit value);
      if (value && discard_phase[port] == DISCARD_OFF) begin
        discard_phase[port] = DISCARD_SETTING;
        discard_withdrawn[port] = 0;
        resume_serial[port] = '1;
      end else if (!value && discard_phase[port] == DISCARD_ON) begin
        discard_phase[port] = DISCARD_CLEARING;
      end
    endfunction

    function void finish_port_write(int port, bit value, int unsigned next_serial);
      if (value) begin
        discard_phase[port] = DISCARD_ON;
        discard_unsure[port] = 1;
      end else begin
        if (discard_phase[port] != DISCARD_OFF)
          resume_serial[port] = next_serial;
        discard_phase[port] = DISCARD_OFF;
      end
      discard_withdrawn[port] = 0;
    endfunction

    function bit withdraw_allowed(int port);
      return discard_phase[port] == DISCARD_SETTING && !discard_withdrawn[port];
    endfunction

    // Copies leave strictly in order, with none skipped
    function bit port_strict(int port);
      return !discard_unsure[port] && discard_phase[port] != DISCARD_ON;
    endfunction

    function void discard_copy(int port, copy_t copy);
      if (copy.serial >= resume_serial[port] && problem == "")
        problem = $sformatf("copy %0d of header %0d discarded on port %0d, though DISCARD was clear before the header was taken",
                            copy.index, copy.serial, port);
      slice_discards[port]++;
      if (discarded_clean[port] || copy.serial >= clear_serial[port])
        slice_discarded[port] = STATUS_SET;
    endfunction

    // The first copy offered after DISCARD was set. Returns 0 when no copy due matches it.
    function bit resolve_offer(int port, bit [511:0] header, bit [63:0] meta, ref copy_t due [$]);
      int found;
      found = -1;
      for (int i = 0; i < due.size(); i++)
        if (due[i].header == header && due[i].meta == meta) begin
          found = i;
          break;
        end
      if (found < 0)
        return 0;
      for (int i = 0; i < found; i++)
        discard_copy(port, due.pop_front());
      discard_unsure[port] = 0;
      return 1;
    endfunction

    // Copies that were due and never offered, once the walk has had time to give them
    function void flush_port(int port, ref copy_t due [$]);
      while (due.size() != 0)
        discard_copy(port, due.pop_front());
      if (discard_phase[port] == DISCARD_OFF)
        discard_unsure[port] = 0;
    endfunction

  endclass

  // INGRESS FLOW CONTROL
  // The block's places and space flags, counted from the port transfers alone, since the
  // bench may not look inside the block. The stages move as the pipeline and the slice
  // description give them.
  localparam int HEADER_BUFFER_ENTRIES = 3;
  localparam int SLICE_PLACES = HEADER_BUFFER_ENTRIES + 2;   // with the landing register and head stage

  class flow_entry;
    bit hit;
    bit empty [PORTS];                          // no member on the port
    bit steps [PORTS][$];                       // walk cycles, marked where a copy issues
  endclass

  class mgb_flow;

    // Lookup
    flow_entry skid;
    flow_entry ingress;
    flow_entry gid;
    flow_entry key;
    flow_entry compare;
    flow_entry launch;
    bit advance;

    // Slices
    bit space [PORTS];
    bit space_before [PORTS];
    int held [PORTS];
    flow_entry landing [PORTS];
    flow_entry head [PORTS];
    flow_entry buffer [PORTS][$];
    flow_entry walk [PORTS];
    bit walk_steps [PORTS][$];
    bit template_valid [PORTS];
    bit rewrite_valid [PORTS];
    bit copy_valid [PORTS];
    bit copy_skid [PORTS];

    string problem;

    function new();
      clear();
    endfunction

    // An empty block whose flags have been high for two cycles
    function void clear();
      skid = null;
      ingress = null;
      gid = null;
      key = null;
      compare = null;
      launch = null;
      advance = 1;
      for (int k = 0; k < PORTS; k++) begin
        space[k] = 1;
        space_before[k] = 1;
        held[k] = 0;
        landing[k] = null;
        head[k] = null;
        buffer[k].delete();
        walk[k] = null;
        walk_steps[k].delete();
        template_valid[k] = 0;
        rewrite_valid[k] = 0;
        copy_valid[k] = 0;
        copy_skid[k] = 0;
      end
      problem = "";
    endfunction

    function int occupied(int k);
      return int'(landing[k] != null) + int'(head[k] != null) + buffer[k].size();
    endfunction

    function bit all_space();
      for (int k = 0; k < PORTS; k++)
        if (!space[k])
          return 0;
      return 1;
    endfunction

    function string places_text(int k);
      return $sformatf("%0d/%0d/%0d", landing[k] != null, head[k] != null, buffer[k].size());
    endfunction

    function void note(string text);
      if (problem == "")
        problem = text;
    endfunction

    // One edge, with the header taken in the cycle before it (or null) and copy_ready
    function void step(flow_entry arriving, bit ready [PORTS]);
      flow_entry launched;
      advance = all_space();
      launched = launch;
      for (int k = 0; k < PORTS; k++)
        step_slice(k, launched, ready[k]);

      if (skid != null && arriving != null)
        note("a header was taken while the ingress skid entry was full");
      if (advance) begin
        launch = null;
        if (compare != null)
          if (compare.hit)
            launch = compare;
        compare = key;
        key = gid;
        gid = ingress;
        ingress = (skid != null) ? skid : arriving;
        skid = null;
      end else begin
        launch = null;
        if (skid == null)
          skid = arriving;
      end
    endfunction

    function void step_slice(int k, flow_entry launched, bit ready);
      bit walk_enable;
      bit walking;
      bit chain_end;
      bit issue;
      bit walk_load;
      bit forward;
      bit drop;
      bit pop;
      bit bypass;
      bit push;
      bit head_ready;
      bit incoming;
      bit out_take;
      bit space_next;
      flow_entry taken;

      // Transfers
      walk_enable = !copy_skid[k];
      walking = walk[k] != null;
      chain_end = walking && walk_steps[k].size() == 1;
      issue = 0;
      if (walking && walk_steps[k].size() != 0)
        issue = walk_steps[k][0];
      walk_load = walk_enable && (!walking || chain_end);
      // Some simulators evaluate both sides of &&, so the handle is tested first
      forward = 0;
      drop = 0;
      if (head[k] != null) begin
        forward = !head[k].empty[k];
        drop = head[k].empty[k];
      end
      pop = walk_load && buffer[k].size() != 0;
      bypass = walk_load && buffer[k].size() == 0 && forward;
      push = forward && !bypass && (buffer[k].size() < HEADER_BUFFER_ENTRIES || pop);
      head_ready = head[k] == null || drop || bypass || push;

      // Space flag
      held[k] = occupied(k) + int'(space_before[k]) - int'(drop) - int'(pop) - int'(bypass);
      space_next = space[k] ? held[k] <= SLICE_PLACES - 2 : held[k] <= SLICE_PLACES - 1;
      space_before[k] = space[k];
      space[k] = space_next;

      // Output register and its skid entry
      incoming = walk_enable && rewrite_valid[k];
      out_take = !copy_valid[k] || ready;
      if (out_take) begin
        copy_valid[k] = copy_skid[k] || incoming;
        copy_skid[k] = 0;
      end else if (incoming) begin
        if (copy_skid[k])
          note($sformatf("slice %0d: a copy arrived at a full output skid entry", k));
        copy_skid[k] = 1;
      end
      if (walk_enable) begin
        rewrite_valid[k] = template_valid[k];
        template_valid[k] = issue;
      end

      // Walk
      if (walk_enable) begin
        if (walk_load) begin
          taken = pop ? buffer[k][0] : (bypass ? head[k] : null);
          walk[k] = taken;
          if (taken != null)
            walk_steps[k] = taken.steps[k];
          else
            walk_steps[k].delete();
        end else begin
          void'(walk_steps[k].pop_front());
        end
      end

      // Buffer, head stage and landing register
      if (pop)
        void'(buffer[k].pop_front());
      if (push)
        buffer[k].push_back(head[k]);
      if (head_ready)
        head[k] = landing[k];
      if (landing[k] == null || head_ready)
        landing[k] = launched;
      else if (launched != null)
        note($sformatf("slice %0d: a header arrived at a full landing register", k));
    endfunction

  endclass

endpackage
