// ==========================================================================
// fmc_ref_pkg.sv : reference model of the flow metering cache
// ==========================================================================
package fmc_ref_pkg;

  // ------------------------------------------------------------------------
  // Sizes and codes
  // ------------------------------------------------------------------------
  localparam int SLICES   = 4;
  localparam int SETS     = 256;
  localparam int MAX_WAYS = 6;
  localparam int STATS    = 8;

  localparam logic [3:0] TYPE_PACKET    = 4'd0;
  localparam logic [3:0] TYPE_CFG_WRITE = 4'd1;
  localparam logic [3:0] TYPE_CFG_READ  = 4'd2;
  localparam logic [3:0] TYPE_STAT_READ = 4'd3;
  localparam logic [3:0] TYPE_FLUSH     = 4'd4;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_IDLE    = 8'h01;
  localparam logic [7:0] ADDR_ACTIVE  = 8'h02;
  localparam logic [7:0] ADDR_SEED    = 8'h03;
  localparam logic [7:0] ADDR_NOW     = 8'h04;

  localparam logic [2:0]  RESET_CONTROL = 3'b011;
  localparam logic [23:0] RESET_IDLE    = 24'h000400;
  localparam logic [23:0] RESET_ACTIVE  = 24'h004000;
  localparam logic [31:0] RESET_SEED    = 32'hFFFFFFFF;
  localparam logic [23:0] TIMEOUT_MAX   = 24'h7FFFFF;

  localparam int STAT_HITS    = 0;
  localparam int STAT_CREATED = 1;
  localparam int STAT_DROPPED = 2;
  localparam int STAT_EVICTED = 3;
  localparam int STAT_IDLE    = 4;
  localparam int STAT_ACTIVE  = 5;
  localparam int STAT_FORCED  = 6;
  localparam int STAT_PACKETS = 7;

  localparam logic [2:0] REASON_IDLE    = 3'd1;
  localparam logic [2:0] REASON_ACTIVE  = 3'd2;
  localparam logic [2:0] REASON_END     = 3'd3;
  localparam logic [2:0] REASON_FORCED  = 3'd4;
  localparam logic [2:0] REASON_EVICTED = 3'd5;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_REPLY  = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] FLAG_FIN     = 8'h01;
  localparam logic [7:0] FLAG_RST     = 8'h04;

  typedef logic [111:0] key_t;

  typedef struct {
    key_t        key;
    logic [31:0] packets;
    logic [39:0] octets;
    logic [23:0] first;
    logic [23:0] last;
    logic [7:0]  flags;
    logic [2:0]  reason;
    logic [1:0]  slice;
    logic [7:0]  set;
  } record_t;

  typedef struct {
    logic [15:0] tag;
    logic [3:0]  command;
    logic [7:0]  address;
    logic        error;
    logic [63:0] data;
  } reply_t;

  typedef enum int {
    OUTCOME_HIT,
    OUTCOME_CREATED,
    OUTCOME_EVICTED,
    OUTCOME_OVERFLOW,
    OUTCOME_DROPPED
  } outcome_t;

  // ------------------------------------------------------------------------
  // Hash and mapping
  // ------------------------------------------------------------------------
  function automatic logic [31:0] crc32(key_t key, logic [31:0] seed);
    logic [31:0] crc;
    logic        feedback;
    crc = seed;
    for (int bit_index = 111; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ key[bit_index];
      crc      = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [1:0] slice_of(key_t key, logic [31:0] seed);
    logic [31:0] crc;
    crc = crc32(key, seed);
    return crc[1:0];
  endfunction

  function automatic logic [7:0] set_of(key_t key, logic [31:0] seed);
    logic [31:0] crc;
    crc = crc32(key, seed);
    return crc[9:2];
  endfunction

  // ------------------------------------------------------------------------
  // Ages and register rules
  // ------------------------------------------------------------------------
  function automatic logic [23:0] age(logic [23:0] now, logic [23:0] stamp);
    return now - stamp;
  endfunction

  function automatic bit timeout_reached(logic [23:0] now, logic [23:0] stamp, logic [23:0] timeout);
    return timeout != 0 && age(now, stamp) >= timeout;
  endfunction

  // Idle wins where both timeouts are reached. Returns 0 when nothing is due.
  function automatic logic [2:0] expiry_reason(record_t entry, logic [23:0] now,
                                               logic [23:0] idle_timeout,
                                               logic [23:0] active_timeout);
    if (timeout_reached(now, entry.last, idle_timeout))
      return REASON_IDLE;
    if (timeout_reached(now, entry.first, active_timeout))
      return REASON_ACTIVE;
    return 3'd0;
  endfunction

  function automatic bit timeout_legal(logic [31:0] value);
    return value <= {8'h00, TIMEOUT_MAX};
  endfunction

  // End of flow detected
  function automatic bit end_seen(record_t entry);
    return entry.key[103:96] == PROTOCOL_TCP && (entry.flags & (FLAG_FIN | FLAG_RST)) != 0;
  endfunction

  // The reason that a record leaves with, from the reason that its slice
  // gave and the end_detect_en that the export queue sampled.
  function automatic logic [2:0] export_reason(record_t entry, bit end_detect);
    if (end_detect && entry.reason == REASON_IDLE && end_seen(entry))
      return REASON_END;
    return entry.reason;
  endfunction

  // ------------------------------------------------------------------------
  // Descriptors
  // ------------------------------------------------------------------------
  function automatic key_t make_key(logic [31:0] source, logic [31:0] destination,
                                    logic [15:0] source_port, logic [15:0] destination_port,
                                    logic [7:0] protocol, logic [7:0] ingress);
    return {ingress, protocol, destination_port, source_port, destination, source};
  endfunction

  function automatic logic [191:0] packet_descriptor(key_t key, logic [15:0] bytes,
                                                     logic [7:0] flags,
                                                     logic [51:0] reserved = '0);
    return {reserved, TYPE_PACKET, flags, bytes, key};
  endfunction

  // Bits that a command ignores are filled from filler, so that a bench can
  // show that they are ignored.
  function automatic logic [191:0] command_descriptor(logic [3:0] command, logic [15:0] tag,
                                                      logic [7:0] address, logic [31:0] wdata,
                                                      logic [191:0] filler = '0);
    logic [191:0] word;
    word          = filler;
    word[15:0]    = tag;
    word[23:16]   = address;
    word[55:24]   = wdata;
    word[139:136] = command;
    return word;
  endfunction

  function automatic logic [3:0] descriptor_type(logic [191:0] word);
    return word[139:136];
  endfunction

  function automatic key_t descriptor_key(logic [191:0] word);
    return word[111:0];
  endfunction

  function automatic logic [15:0] descriptor_bytes(logic [191:0] word);
    return word[127:112];
  endfunction

  function automatic logic [7:0] descriptor_flags(logic [191:0] word);
    return word[135:128];
  endfunction

  // ------------------------------------------------------------------------
  // Export words
  // ------------------------------------------------------------------------
  function automatic logic [1:0] word_kind(logic [255:0] word);
    return word[255:254];
  endfunction

  function automatic record_t decode_record(logic [255:0] word);
    record_t entry;
    entry.key     = word[111:0];
    entry.packets = word[143:112];
    entry.octets  = word[183:144];
    entry.first   = word[207:184];
    entry.last    = word[231:208];
    entry.flags   = word[239:232];
    entry.reason  = word[242:240];
    entry.slice   = word[244:243];
    entry.set     = word[252:245];
    return entry;
  endfunction

  function automatic logic [255:0] encode_record(record_t entry);
    return {KIND_RECORD, 1'b0, entry.set, entry.slice, entry.reason, entry.flags,
            entry.last, entry.first, entry.octets, entry.packets, entry.key};
  endfunction

  function automatic reply_t decode_reply(logic [255:0] word);
    reply_t reply;
    reply.tag     = word[15:0];
    reply.command = word[19:16];
    reply.address = word[27:20];
    reply.error   = word[28];
    reply.data    = word[95:32];
    return reply;
  endfunction

  function automatic logic [255:0] encode_reply(reply_t reply);
    return {KIND_REPLY, 158'd0, reply.data, 3'd0, reply.error, reply.address,
            reply.command, reply.tag};
  endfunction

  // Bits of a reply that must be 0.
  function automatic bit reply_padding_clear(logic [255:0] word);
    return word[31:29] == 3'd0 && word[253:96] == '0;
  endfunction

  function automatic string record_text(record_t entry);
    return $sformatf("key %028h slice %0d set %0d reason %0d packets %0d octets %0d first %0d last %0d flags %02h",
                     entry.key, entry.slice, entry.set, entry.reason, entry.packets,
                     entry.octets, entry.first, entry.last, entry.flags);
  endfunction

  function automatic string reply_text(reply_t reply);
    return $sformatf("tag %04h type %0d address %02h error %0d data %016h",
                     reply.tag, reply.command, reply.address, reply.error, reply.data);
  endfunction

  // Records compare on every field but the reason, slice and set.
  function automatic bit same_contents(record_t a, record_t b);
    return a.key == b.key && a.packets == b.packets && a.octets == b.octets &&
           a.first == b.first && a.last == b.last && a.flags == b.flags;
  endfunction

  function automatic bit same_record(record_t a, record_t b);
    return same_contents(a, b) && a.reason == b.reason && a.slice == b.slice && a.set == b.set;
  endfunction

  // ------------------------------------------------------------------------
  // Slice cache model
  // ------------------------------------------------------------------------
  // Operations enter in the order in which the slice applies them, and
  // every record that the slice exports is appended to the exported queue
  // in the order of the slice.
  //
  // Pseudo-LRU convention: the tree spans the next power of two at or above
  // WAYS and is held as a heap (node 0 is the root, the children of node n
  // are 2n+1 and 2n+2). A node bit of 0 names its lower half as the victim
  // side and 1 its upper half. A hit or a creation sets every node on the
  // path of its way to point away from that way. The victim walk follows
  // the bits from the root and takes the other half wherever the named
  // half holds no way below WAYS. With four ways, bit 0 chooses between the
  // pairs (0, 1) and (2, 3), bit 1 between ways 0 and 1, bit 2 between
  // ways 2 and 3. Expiry, flush and eviction leave the tree alone.
  class fmc_slice_model;

    int unsigned  index;
    int unsigned  ways;
    int unsigned  leaves;
    bit           valid  [SETS][MAX_WAYS];
    record_t      entry  [SETS][MAX_WAYS];
    bit [6:0]     tree   [SETS];
    record_t      exported[$];
    longint unsigned stat [STATS];

    function new(int unsigned index = 0, int unsigned ways = 4);
      this.index = index;
      this.ways  = ways;
      leaves     = 1;
      while (leaves < ways)
        leaves = leaves * 2;
      reset();
    endfunction

    // Reset clears every record without export, the tree and the counters.
    function void reset();
      for (int set = 0; set < SETS; set++) begin
        tree[set] = '0;
        for (int way = 0; way < MAX_WAYS; way++)
          valid[set][way] = 1'b0;
      end
      exported.delete();
      foreach (stat[counter])
        stat[counter] = 0;
    endfunction

    // Empties the cache without export, as after a completed flush with no
    // operation behind it. The counters stay.
    function void clear_records();
      for (int set = 0; set < SETS; set++) begin
        tree[set] = '0;
        for (int way = 0; way < MAX_WAYS; way++)
          valid[set][way] = 1'b0;
      end
      exported.delete();
    endfunction

    function int find(logic [7:0] set, key_t key);
      for (int way = 0; way < ways; way++)
        if (valid[set][way] && entry[set][way].key == key)
          return way;
      return -1;
    endfunction

    function int occupancy(logic [7:0] set);
      int count = 0;
      for (int way = 0; way < ways; way++)
        count += valid[set][way];
      return count;
    endfunction

    function int records();
      int count = 0;
      for (int set = 0; set < SETS; set++)
        count += occupancy(set[7:0]);
      return count;
    endfunction

    // Pseudo-LRU
    function void touch(logic [7:0] set, int way);
      int node = 0;
      int low  = 0;
      int span = leaves;
      while (span > 1) begin
        span = span / 2;
        if (way < low + span) begin
          tree[set][node] = 1'b1;
          node = 2 * node + 1;
        end else begin
          tree[set][node] = 1'b0;
          low  = low + span;
          node = 2 * node + 2;
        end
      end
    endfunction

    function int victim(logic [7:0] set);
      int node = 0;
      int low  = 0;
      int span = leaves;
      bit upper;
      while (span > 1) begin
        span  = span / 2;
        upper = tree[set][node];
        if (upper && low + span >= ways)
          upper = 1'b0;
        if (upper) begin
          low  = low + span;
          node = 2 * node + 2;
        end else begin
          node = 2 * node + 1;
        end
      end
      return low;
    endfunction

    function int lowest_invalid(logic [7:0] set);
      for (int way = 0; way < ways; way++)
        if (!valid[set][way])
          return way;
      return -1;
    endfunction

    function void export_way(logic [7:0] set, int way, logic [2:0] reason);
      record_t gone;
      gone           = entry[set][way];
      gone.reason    = reason;
      gone.slice     = index[1:0];
      gone.set       = set;
      valid[set][way] = 1'b0;
      exported.push_back(gone);
      case (reason)
        REASON_IDLE:    stat[STAT_IDLE]++;
        REASON_ACTIVE:  stat[STAT_ACTIVE]++;
        REASON_FORCED:  stat[STAT_FORCED]++;
        REASON_EVICTED: stat[STAT_EVICTED]++;
        default: ;
      endcase
    endfunction

    function void create(logic [7:0] set, int way, key_t key, logic [15:0] bytes,
                         logic [7:0] flags, logic [23:0] stamp);
      record_t fresh;
      fresh.key     = key;
      fresh.packets = 32'd1;
      fresh.octets  = {24'd0, bytes};
      fresh.first   = stamp;
      fresh.last    = stamp;
      fresh.flags   = flags;
      fresh.reason  = 3'd0;
      fresh.slice   = index[1:0];
      fresh.set     = set;
      entry[set][way] = fresh;
      valid[set][way] = 1'b1;
      touch(set, way);
      stat[STAT_CREATED]++;
    endfunction

    // A packet with its stamp and the learn_en that it was accepted with.
    // An overflow exports the record with reason 2 and creates the new
    // record in the way that the old one held.
    function outcome_t packet(logic [7:0] set, key_t key, logic [15:0] bytes,
                              logic [7:0] flags, logic [23:0] stamp, bit learn);
      int way;
      logic [32:0] packets;
      logic [40:0] octets;
      way = find(set, key);
      if (way >= 0) begin
        packets = {1'b0, entry[set][way].packets} + 33'd1;
        octets  = {1'b0, entry[set][way].octets} + {25'd0, bytes};
        if (packets[32] || octets[40]) begin
          export_way(set, way, REASON_ACTIVE);
          create(set, way, key, bytes, flags, stamp);
          return OUTCOME_OVERFLOW;
        end
        entry[set][way].packets = packets[31:0];
        entry[set][way].octets  = octets[39:0];
        entry[set][way].flags   = entry[set][way].flags | flags;
        entry[set][way].last    = stamp;
        touch(set, way);
        stat[STAT_HITS]++;
        return OUTCOME_HIT;
      end
      if (!learn) begin
        stat[STAT_DROPPED]++;
        return OUTCOME_DROPPED;
      end
      way = lowest_invalid(set);
      if (way >= 0) begin
        create(set, way, key, bytes, flags, stamp);
        return OUTCOME_CREATED;
      end
      way = victim(set);
      export_way(set, way, REASON_EVICTED);
      create(set, way, key, bytes, flags, stamp);
      return OUTCOME_EVICTED;
    endfunction

    // One scanner visit to a set. Every due way leaves, lowest first, as
    // repeated visits to the set would take them.
    function int visit(logic [7:0] set, logic [23:0] now, logic [23:0] idle_timeout,
                       logic [23:0] active_timeout, bit expire_en);
      int count = 0;
      logic [2:0] reason;
      if (!expire_en)
        return 0;
      for (int way = 0; way < ways; way++) begin
        if (!valid[set][way])
          continue;
        reason = expiry_reason(entry[set][way], now, idle_timeout, active_timeout);
        if (reason != 0) begin
          export_way(set, way, reason);
          count++;
        end
      end
      return count;
    endfunction

    function int visit_all(logic [23:0] now, logic [23:0] idle_timeout,
                           logic [23:0] active_timeout, bit expire_en);
      int count = 0;
      for (int set = 0; set < SETS; set++)
        count += visit(set[7:0], now, idle_timeout, active_timeout, expire_en);
      return count;
    endfunction

    // The valid ways of a set, as a flush pass notes them at its first visit.
    function bit [MAX_WAYS-1:0] valid_mask(logic [7:0] set);
      bit [MAX_WAYS-1:0] mask = '0;
      for (int way = 0; way < ways; way++)
        mask[way] = valid[set][way];
      return mask;
    endfunction

    // Flush of one set: the ways noted at the first visit that are still
    // valid leave with reason 4, lowest first. A way noted but since evicted
    // or expired has already left with that reason.
    function int flush_set(logic [7:0] set, bit [MAX_WAYS-1:0] noted);
      int count = 0;
      for (int way = 0; way < ways; way++)
        if (noted[way] && valid[set][way]) begin
          export_way(set, way, REASON_FORCED);
          count++;
        end
      return count;
    endfunction

    // Whole flush with no operation between visits, sets in rising order.
    function int flush_all();
      int count = 0;
      for (int set = 0; set < SETS; set++)
        count += flush_set(set[7:0], valid_mask(set[7:0]));
      return count;
    endfunction

    // Removes a record that the slice was seen to export, for benches that
    // follow expiry as the design times it. Returns 0 if no such record.
    function bit remove(logic [7:0] set, key_t key, logic [2:0] reason);
      int way;
      way = find(set, key);
      if (way < 0)
        return 1'b0;
      export_way(set, way, reason);
      void'(exported.pop_back());
      return 1'b1;
    endfunction

  endclass

  // ------------------------------------------------------------------------
  // Top model
  // ------------------------------------------------------------------------
  // Holds the registers, hashes each packet with the seed in force at its
  // acceptance and hands it to its slice. Commands return the reply that
  // the design must give. Statistics read data is the sum over the slice
  // models, which matches the design only once every accepted operation
  // has been applied there.
  class fmc_top_model;

    fmc_slice_model slice [SLICES];
    logic [2:0]     control;
    logic [23:0]    idle_timeout;
    logic [23:0]    active_timeout;
    logic [31:0]    seed;
    logic [23:0]    now;
    longint unsigned packets_accepted;

    function new(int unsigned ways = 4);
      foreach (slice[index])
        slice[index] = new(index, ways);
      reset();
    endfunction

    function void reset();
      foreach (slice[index])
        slice[index].reset();
      control          = RESET_CONTROL;
      idle_timeout     = RESET_IDLE;
      active_timeout   = RESET_ACTIVE;
      seed             = RESET_SEED;
      now              = '0;
      packets_accepted = 0;
    endfunction

    function bit learn_en();
      return control[0];
    endfunction

    function bit expire_en();
      return control[1];
    endfunction

    function bit end_detect_en();
      return control[2];
    endfunction

    // Called for each edge that samples tick high, before a descriptor taken
    // at the same edge, which is then stamped with the advanced count.
    function void advance(int unsigned ticks = 1);
      now = now + ticks[23:0];
    endfunction

    function logic [47:0] statistic(int index);
      longint unsigned total = 0;
      if (index == STAT_PACKETS)
        return packets_accepted[47:0];
      foreach (slice[number])
        total += slice[number].stat[index];
      return total[47:0];
    endfunction

    // A packet at acceptance: stamps it and applies it to its slice.
    function outcome_t packet(key_t key, logic [15:0] bytes, logic [7:0] flags,
                              output logic [1:0] slice_index, output logic [7:0] set);
      slice_index = slice_of(key, seed);
      set         = set_of(key, seed);
      packets_accepted++;
      return slice[slice_index].packet(set, key, bytes, flags, now, learn_en());
    endfunction

    // A command at acceptance: applies a write and returns the reply. The
    // flush itself is left to the caller, which knows when the pass runs.
    function reply_t command(logic [3:0] command_type, logic [15:0] tag,
                             logic [7:0] address, logic [31:0] wdata);
      reply_t reply;
      reply.tag     = tag;
      reply.command = command_type;
      reply.address = address;
      reply.error   = 1'b0;
      reply.data    = '0;
      case (command_type)
        TYPE_CFG_WRITE:
          case (address)
            ADDR_CONTROL: control = wdata[2:0];
            ADDR_IDLE:
              if (timeout_legal(wdata)) idle_timeout = wdata[23:0];
              else reply.error = 1'b1;
            ADDR_ACTIVE:
              if (timeout_legal(wdata)) active_timeout = wdata[23:0];
              else reply.error = 1'b1;
            ADDR_SEED: seed = wdata;
            default: reply.error = 1'b1;
          endcase
        TYPE_CFG_READ:
          case (address)
            ADDR_CONTROL: reply.data = {61'd0, control};
            ADDR_IDLE:    reply.data = {40'd0, idle_timeout};
            ADDR_ACTIVE:  reply.data = {40'd0, active_timeout};
            ADDR_SEED:    reply.data = {32'd0, seed};
            ADDR_NOW:     reply.data = {40'd0, now};
            default:      reply.error = 1'b1;
          endcase
        TYPE_STAT_READ:
          if (int'(address) < STATS) reply.data = {16'd0, statistic(int'(address))};
          else reply.error = 1'b1;
        TYPE_FLUSH: ;
        default: reply.error = 1'b1;
      endcase
      return reply;
    endfunction

    function void flush_all();
      foreach (slice[index])
        void'(slice[index].flush_all());
    endfunction

  endclass

endpackage
