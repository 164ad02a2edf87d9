// ============================================================================
// ivy_sft_model.sv : transaction reference model of the flow table
// ============================================================================

package ivy_sft_model_pkg;

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [33:0] handle;
    logic [9:0]  service_instance;
    logic        direction;
    logic [2:0]  hop;
    logic [7:0]  path;
    logic [7:0]  protocol;
    logic [15:0] destination_port;
    logic [15:0] source_port;
    logic [31:0] destination_address;
    logic [31:0] source_address;
  } descriptor_t;

  typedef struct packed {
    logic [11:0] location;
    logic [3:0]  status;
    logic        direction;
    logic [2:0]  hop;
    logic [9:0]  service_instance;
    logic [33:0] handle;
  } decision_t;

  // --------------------------------------------------------------------------
  // Status codes and sizes
  // --------------------------------------------------------------------------
  localparam logic [3:0] FWD_HIT         = 4'h0;
  localparam logic [3:0] FWD_RECORD      = 4'h1;
  localparam logic [3:0] FWD_REFRESH     = 4'h2;
  localparam logic [3:0] FWD_INSERT      = 4'h3;
  localparam logic [3:0] FWD_STASH       = 4'h4;
  localparam logic [3:0] FWD_DISPLACE    = 4'h5;
  localparam logic [3:0] FWD_PATH_CHANGE = 4'h6;
  localparam logic [3:0] RET_FORCED      = 4'h8;
  localparam logic [3:0] RET_MISS_FLOW   = 4'h9;
  localparam logic [3:0] RET_MISS_HOP    = 4'hA;
  localparam logic [3:0] TABLE_FULL      = 4'hC;
  localparam logic [3:0] RANGE_ERROR     = 4'hD;
  localparam logic [3:0] PATH_DISABLED   = 4'hE;

  localparam logic [11:0] LOCATION_NONE       = 12'h000;
  localparam logic [11:0] LOCATION_RELOCATION = 12'hFE0;

  localparam int WAYS       = 3;
  localparam int BUCKETS    = 256;
  localparam int MAX_STASH  = 24;
  localparam int MAX_MOVES  = 8;

  localparam int SLOT_FREE    = 0;
  localparam int SLOT_FULL    = 1;
  localparam int SLOT_UNKNOWN = 2;

  localparam int LIVE_NEVER  = 0;
  localparam int LIVE_ALWAYS = 1;
  localparam int LIVE_MAYBE  = 2;

  // --------------------------------------------------------------------------
  // Key and hashes
  // --------------------------------------------------------------------------
  function automatic logic [103:0] canonical_key(descriptor_t d);
    logic [47:0] pair_source;
    logic [47:0] pair_destination;
    logic [47:0] low;
    logic [47:0] high;
    pair_source      = {d.source_address, d.source_port};
    pair_destination = {d.destination_address, d.destination_port};
    if (pair_source <= pair_destination) begin
      low  = pair_source;
      high = pair_destination;
    end else begin
      low  = pair_destination;
      high = pair_source;
    end
    return {d.protocol, high[15:0], low[15:0], high[47:16], low[47:16]};
  endfunction

  function automatic logic [15:0] crc_a(logic [103:0] key);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc      = crc << 1;
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_b(logic [103:0] key);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc      = crc << 1;
      if (feedback) crc = crc ^ 32'h1EDC_6F41;
    end
    return crc;
  endfunction

  function automatic logic [7:0] bucket_a_of(logic [103:0] key);
    logic [15:0] crc;
    crc = crc_a(key);
    return crc[7:0];
  endfunction

  function automatic logic [7:0] bucket_b_of(logic [103:0] key);
    logic [31:0] crc;
    crc = crc_b(key);
    return crc[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Locations and names
  // --------------------------------------------------------------------------
  function automatic logic [11:0] bank_location(int side, int way, logic [7:0] bucket);
    logic [11:0] location;
    location       = '0;
    location[10]   = side[0];
    location[9:8]  = way[1:0];
    location[7:0]  = bucket;
    return location;
  endfunction

  function automatic logic [11:0] stash_location(int index);
    logic [11:0] location;
    location      = 12'h800;
    location[4:0] = index[4:0];
    return location;
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      FWD_HIT:         return "FWD_HIT";
      FWD_RECORD:      return "FWD_RECORD";
      FWD_REFRESH:     return "FWD_REFRESH";
      FWD_INSERT:      return "FWD_INSERT";
      FWD_STASH:       return "FWD_STASH";
      FWD_DISPLACE:    return "FWD_DISPLACE";
      FWD_PATH_CHANGE: return "FWD_PATH_CHANGE";
      RET_FORCED:      return "RET_FORCED";
      RET_MISS_FLOW:   return "RET_MISS_FLOW";
      RET_MISS_HOP:    return "RET_MISS_HOP";
      TABLE_FULL:      return "TABLE_FULL";
      RANGE_ERROR:     return "RANGE_ERROR";
      PATH_DISABLED:   return "PATH_DISABLED";
      default:         return $sformatf("CODE_%h", status);
    endcase
  endfunction

  function automatic string location_name(logic [11:0] location);
    if (location == LOCATION_RELOCATION) return "relocation";
    if (location[11]) return $sformatf("stash[%0d]", location[4:0]);
    return $sformatf("t%0d.w%0d.b%02h", location[10], location[9:8], location[7:0]);
  endfunction

  function automatic string decision_text(decision_t word);
    return $sformatf("%016h (%s %s inst %03h hop %0d dir %0d handle %09h)", word,
                     status_name(word.status), location_name(word.location),
                     word.service_instance, word.hop, word.direction, word.handle);
  endfunction

  function automatic string descriptor_text(descriptor_t d);
    return $sformatf("%040h (key %026h path %02h hop %0d dir %0d inst %03h handle %09h)", d,
                     canonical_key(d), d.path, d.hop, d.direction, d.service_instance, d.handle);
  endfunction

  // --------------------------------------------------------------------------
  // Flow record
  // --------------------------------------------------------------------------
  // Stamps are absolute epoch counts held as a range, because an operation
  // near an epoch advance may have used either value.
  typedef struct {
    logic [103:0]    key;
    logic [7:0]      path;
    logic [5:0]      mask;
    logic [5:0][9:0] instances;
    int              stamp_low;
    int              stamp_high;
    bit              located;
    logic [11:0]     location;
    logic [7:0]      bucket_a;
    logic [7:0]      bucket_b;
  } flow_t;

  typedef struct {
    logic [3:0]  status;
    logic [11:0] location;
  } outcome_t;

  typedef struct {
    logic [103:0] key;
    int           side;
    int           depth;
  } move_t;

  // Limit in use from epoch `epoch` on: start, then one more per advance up
  // to the written value
  typedef struct {
    int start;
    int epoch;
  } limit_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class ivy_sft_model;

    int            stash_depth;
    logic [31:0]   path_word [BUCKETS];
    int            idle_epochs;
    limit_t        limits [$];
    int            epoch_low;

    flow_t         flows     [logic [103:0]];
    logic [103:0]  occupant  [logic [11:0]];
    bit            floating  [logic [103:0]];
    bit            floating_at [2][BUCKETS][logic [103:0]];

    // Relocation in flight and its reserved stash entry (-1 none, -2 unknown)
    bit            relocation_open;
    logic [103:0]  relocation_roots [$];
    int            relocation_reserved;
    bit            stash_uncertain [MAX_STASH];
    bit            rr0_known;
    int            rr0;
    bit            walker_mobile;

    // Decision counts by status
    longint unsigned count_status [16];

    string         expected_text;
    string         current_text;
    string         epoch_reason;

    function new(int depth = 16);
      stash_depth = depth;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // State control
    // ------------------------------------------------------------------------
    function void core_reset();
      flows.delete();
      occupant.delete();
      floating.delete();
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < BUCKETS; b++) floating_at[t][b].delete();
      relocation_roots.delete();
      relocation_open     = 0;
      relocation_reserved = -1;
      rr0_known           = 1;
      rr0                 = 0;
      walker_mobile       = 0;
      idle_epochs         = 4;
      limits.delete();
      limits.push_back('{start: 4, epoch: 0});
      epoch_low           = 0;
      epoch_reason        = "";
      foreach (path_word[i]) path_word[i] = '0;
      foreach (stash_uncertain[i]) stash_uncertain[i] = 0;
      foreach (count_status[i]) count_status[i] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Idle limit
    // ------------------------------------------------------------------------
    // IDLE_EPOCHS holds the written value. A lower value is the limit at once,
    // and a higher one is reached one step per epoch advance. The epoch of the
    // write is known only as a range, so every start the range allows is kept.
    function int limit_of(limit_t entry, int epoch);
      int steps;
      steps = (epoch > entry.epoch) ? epoch - entry.epoch : 0;
      return (entry.start + steps < idle_epochs) ? entry.start + steps : idle_epochs;
    endfunction

    function int limit_low(int epoch);
      int value;
      value = 15;
      foreach (limits[i]) if (limit_of(limits[i], epoch) < value) value = limit_of(limits[i], epoch);
      return value;
    endfunction

    function int limit_high(int epoch);
      int value;
      value = 0;
      foreach (limits[i]) if (limit_of(limits[i], epoch) > value) value = limit_of(limits[i], epoch);
      return value;
    endfunction

    function bit may_be_live(int epoch, int stamp);
      return stamp <= epoch && epoch - stamp < limit_high(epoch);
    endfunction

    function bit may_be_idle(int epoch, int stamp);
      return stamp <= epoch && epoch - stamp >= limit_low(epoch);
    endfunction

    // Whether any entry can have turned idle by this epoch
    function bit aging_possible(int epoch);
      return epoch >= limit_low(epoch);
    endfunction

    function void set_idle_epochs(int value, int low, int high);
      limit_t next [$];
      int     written;
      value   = value & 15;
      written = (value < 2) ? 2 : (value > 14) ? 14 : value;
      if (low < epoch_low) low = epoch_low;
      if (high < low) high = low;
      foreach (limits[i])
        for (int e = low; e <= high; e++) begin
          limit_t entry;
          int     previous;
          previous = limit_of(limits[i], e);
          if (written <= previous) entry = '{start: written, epoch: 0};
          else entry = '{start: previous, epoch: e};
          if (entry.start + (epoch_low > entry.epoch ? epoch_low - entry.epoch : 0) >= written)
            entry = '{start: written, epoch: 0};
          if (next.find_first_index(x) with (x.start == entry.start && x.epoch == entry.epoch).size() == 0)
            next.push_back(entry);
        end
      idle_epochs = written;
      limits      = next;
    endfunction

    function string limit_text();
      string text;
      text = $sformatf("IDLE_EPOCHS %0d, limit", idle_epochs);
      foreach (limits[i]) text = {text, $sformatf(" %0d from epoch %0d", limits[i].start, limits[i].epoch)};
      return text;
    endfunction

    // Reads of a missing element would insert it, so every lookup of the
    // place map goes through these two functions.
    function bit holds(logic [11:0] location, logic [103:0] key);
      if (!occupant.exists(location)) return 0;
      return occupant[location] == key;
    endfunction

    function bit holds_other(logic [11:0] location, logic [103:0] key);
      if (!occupant.exists(location)) return 0;
      return occupant[location] != key;
    endfunction

    function void mark_floating(logic [103:0] key);
      floating[key] = 1;
      floating_at[0][flows[key].bucket_a][key] = 1;
      floating_at[1][flows[key].bucket_b][key] = 1;
    endfunction

    function void clear_floating(logic [103:0] key);
      if (!floating.exists(key)) return;
      floating.delete(key);
      floating_at[0][flows[key].bucket_a].delete(key);
      floating_at[1][flows[key].bucket_b].delete(key);
    endfunction

    function int live_count();
      return flows.num();
    endfunction

    function int floating_count();
      return floating.num();
    endfunction

    // Keys whose place is not known, for the bench to probe
    function void floating_keys(ref logic [103:0] keys [$]);
      keys.delete();
      foreach (floating[k]) keys.push_back(k);
    endfunction

    function bit has_flow(logic [103:0] key);
      return flows.exists(key);
    endfunction

    function flow_t flow_of(logic [103:0] key);
      return flows[key];
    endfunction

    function int located_stash_count();
      int count;
      count = 0;
      for (int i = 0; i < stash_depth; i++)
        if (occupant.exists(stash_location(i))) count++;
      return count;
    endfunction

    // The relocation has certainly ended (STATUS.RELOC_BUSY read low while quiet)
    function string settle(int stash_count);
      int located;
      relocation_open     = 0;
      relocation_reserved = -1;
      relocation_roots.delete();
      located = located_stash_count();
      if (!walker_mobile && (stash_count < located || stash_count > located + floating.num()))
        return $sformatf("STATUS.STASH_COUNT %0d, expected %0d to %0d", stash_count, located,
                         located + floating.num());
      if (floating.num() == 0) begin
        foreach (stash_uncertain[i]) stash_uncertain[i] = 0;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Liveness
    // ------------------------------------------------------------------------
    function int liveness(flow_t flow, int low, int high);
      bit any_live;
      bit any_dead;
      any_live = 0;
      any_dead = 0;
      for (int e = low; e <= high; e++)
        for (int s = flow.stamp_low; s <= flow.stamp_high; s++) begin
          if (may_be_live(e, s)) any_live = 1;
          if (may_be_idle(e, s)) any_dead = 1;
        end
      if (!any_live && !any_dead) return LIVE_ALWAYS;
      if (any_live && any_dead) return LIVE_MAYBE;
      return any_live ? LIVE_ALWAYS : LIVE_NEVER;
    endfunction

    // Drop flows that are idle at every epoch from now on. The limit grows by
    // at most one per advance, so an entry idle at low stays idle.
    function void purge(int low);
      logic [103:0] dead [$];
      foreach (flows[k])
        if (flows[k].stamp_high <= low && !may_be_live(low, flows[k].stamp_high)) dead.push_back(k);
      foreach (dead[i]) remove_flow(dead[i]);
    endfunction

    function void remove_flow(logic [103:0] key);
      if (!flows.exists(key)) return;
      if (flows[key].located && holds(flows[key].location, key))
        occupant.delete(flows[key].location);
      clear_floating(key);
      flows.delete(key);
    endfunction

    function void float_flow(logic [103:0] key);
      if (!flows.exists(key)) return;
      if (flows[key].located) begin
        if (holds(flows[key].location, key)) occupant.delete(flows[key].location);
        if (flows[key].location[11]) begin
          logic [4:0] index;
          index = flows[key].location[4:0];
          stash_uncertain[index] = 1;
        end
        flows[key].located = 0;
      end
      mark_floating(key);
    endfunction

    function void place_flow(logic [103:0] key, logic [11:0] location);
      if (holds_other(location, key)) remove_flow(occupant[location]);
      if (flows[key].located && holds(flows[key].location, key))
        occupant.delete(flows[key].location);
      flows[key].located  = 1;
      flows[key].location = location;
      occupant[location]  = key;
      clear_floating(key);
      if (location[11]) stash_uncertain[location[4:0]] = 0;
      if (floating.num() == 0 && !relocation_open) begin
        foreach (stash_uncertain[i]) stash_uncertain[i] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Slot views
    // ------------------------------------------------------------------------
    function bit floating_candidate(int side, logic [7:0] bucket, logic [103:0] ignore,
                                    int low, int high);
      return floating_in_bucket(side, bucket, ignore, low, high) > 0;
    endfunction

    // Floating flows that may stand in a bucket; a dead one still counts
    // until the purge removes it.
    function int floating_in_bucket(int side, logic [7:0] bucket, logic [103:0] ignore,
                                    int low, int high);
      int count;
      count = floating_at[side][bucket].num();
      if (floating_at[side][bucket].exists(ignore)) count--;
      return count;
    endfunction

    function int slot_state(int side, int way, logic [7:0] bucket, logic [103:0] ignore,
                            int low, int high);
      logic [11:0] location;
      int          live;
      location = bank_location(side, way, bucket);
      if (holds_other(location, ignore)) begin
        live = liveness(flows[occupant[location]], low, high);
        if (live == LIVE_ALWAYS) return SLOT_FULL;
        if (live == LIVE_MAYBE) return SLOT_UNKNOWN;
      end
      return floating_candidate(side, bucket, ignore, low, high) ? SLOT_UNKNOWN : SLOT_FREE;
    endfunction

    function int stash_state(int index, logic [103:0] ignore, int low, int high);
      logic [11:0] location;
      int          live;
      location = stash_location(index);
      if (holds_other(location, ignore)) begin
        live = liveness(flows[occupant[location]], low, high);
        if (live == LIVE_ALWAYS) return SLOT_FULL;
        if (live == LIVE_MAYBE) return SLOT_UNKNOWN;
      end
      return stash_uncertain[index] ? SLOT_UNKNOWN : SLOT_FREE;
    endfunction

    // Room for a moving entry is certain only when the free ways outnumber the
    // floating flows that may already have taken them.
    function bit room_certain(int side, logic [7:0] bucket, logic [103:0] mover, int low, int high);
      int free;
      free = 0;
      for (int w = 0; w < WAYS; w++) begin
        logic [11:0] location;
        location = bank_location(side, w, bucket);
        if (!occupant.exists(location)) free++;
        else if (liveness(flows[occupant[location]], low, high) == LIVE_NEVER) free++;
      end
      return free > floating_in_bucket(side, bucket, mover, low, high);
    endfunction

    // ------------------------------------------------------------------------
    // Relocation closure
    // ------------------------------------------------------------------------
    // Every flow that the chain may move is floated. Recomputed after each new
    // entry while the relocation may be in flight, since each move reads the
    // banks at a time the bench cannot see.
    function void expand_relocation(int low, int high);
      move_t        pending [$];
      bit           visited [logic [104:0]];
      move_t        item;
      logic [7:0]   bucket;
      logic [11:0]  location;

      foreach (relocation_roots[i]) begin
        item.key   = relocation_roots[i];
        item.depth = 0;
        if (!flows.exists(item.key)) continue;
        for (int side = 0; side < 2; side++) begin
          item.side = side;
          pending.push_back(item);
          visited[{item.key, side[0]}] = 1;
        end
      end

      // A located flow evicted from one table moves to the other; a floating
      // flow may stand in either, so both of its buckets are followed.
      while (pending.size() > 0) begin
        item = pending.pop_front();
        if (!flows.exists(item.key)) continue;
        bucket = (item.side == 0) ? flows[item.key].bucket_a : flows[item.key].bucket_b;
        if (room_certain(item.side, bucket, item.key, low, high)) continue;
        if (item.depth >= MAX_MOVES) continue;
        if (item.side == 0) rr0_known = 0;
        for (int w = 0; w < WAYS; w++) begin
          move_t next;
          location = bank_location(item.side, w, bucket);
          if (!occupant.exists(location)) continue;
          next.key   = occupant[location];
          next.side  = 1 - item.side;
          next.depth = item.depth + 1;
          float_flow(next.key);
          if (visited.exists({next.key, next.side[0]})) continue;
          visited[{next.key, next.side[0]}] = 1;
          pending.push_back(next);
        end
        foreach (floating_at[item.side][bucket][k]) begin
          move_t next;
          next.key   = k;
          next.depth = item.depth + 1;
          for (int side = 0; side < 2; side++) begin
            next.side = side;
            if (visited.exists({k, side[0]})) continue;
            visited[{k, side[0]}] = 1;
            pending.push_back(next);
          end
        end
      end
    endfunction

    // A stash retry may move a stash entry to any way of its buckets that may be free
    function void mobilise_stash(int low, int high);
      for (int i = 0; i < stash_depth; i++) begin
        logic [11:0]  location;
        logic [103:0] key;
        bit           room;
        location = stash_location(i);
        if (!occupant.exists(location)) continue;
        key  = occupant[location];
        room = 0;
        for (int w = 0; w < WAYS; w++) begin
          if (slot_state(0, w, flows[key].bucket_a, key, low, high) != SLOT_FULL) room = 1;
          if (slot_state(1, w, flows[key].bucket_b, key, low, high) != SLOT_FULL) room = 1;
        end
        if (room) float_flow(key);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Allocation of a new entry
    // ------------------------------------------------------------------------
    function void add_outcome(ref outcome_t allowed [$], input logic [3:0] status,
                             input logic [11:0] location);
      outcome_t entry;
      foreach (allowed[i])
        if (allowed[i].status == status && allowed[i].location == location) return;
      entry.status   = status;
      entry.location = location;
      allowed.push_back(entry);
    endfunction

    function void allocation_outcomes(logic [103:0] key, logic [7:0] bucket_a, logic [7:0] bucket_b,
                                      int low, int high, ref outcome_t allowed [$]);
      int  state [2][WAYS];
      int  unknown_side [$];
      int  unknown_way [$];
      bit  any_full;
      bit  certain_room;
      int  free [2];
      int  choice [2][WAYS];
      int  side;
      int  way;
      int  stash [MAX_STASH];

      for (int t = 0; t < 2; t++)
        for (int w = 0; w < WAYS; w++) begin
          state[t][w] = slot_state(t, w, (t == 0) ? bucket_a : bucket_b, key, low, high);
          if (state[t][w] == SLOT_UNKNOWN) begin
            unknown_side.push_back(t);
            unknown_way.push_back(w);
          end
        end

      // Every way whose state is unknown is tried both free and taken
      any_full = 0;
      for (int combo = 0; combo < (1 << unknown_side.size()); combo++) begin
        for (int t = 0; t < 2; t++)
          for (int w = 0; w < WAYS; w++) choice[t][w] = (state[t][w] == SLOT_FREE);
        foreach (unknown_side[u])
          choice[unknown_side[u]][unknown_way[u]] = (combo >> u) & 1;
        free[0] = choice[0][0] + choice[0][1] + choice[0][2];
        free[1] = choice[1][0] + choice[1][1] + choice[1][2];
        if (free[0] + free[1] == 0) begin
          any_full = 1;
          continue;
        end
        side = (free[1] > free[0]) ? 1 : 0;
        way  = choice[side][0] ? 0 : choice[side][1] ? 1 : 2;
        add_outcome(allowed, FWD_INSERT, bank_location(side, way, (side == 0) ? bucket_a : bucket_b));
      end
      if (!any_full) return;

      for (int i = 0; i < stash_depth; i++) stash[i] = stash_state(i, key, low, high);

      // Displacement needs an idle relocation register and a free stash entry
      begin
        bit stash_may_free;
        stash_may_free = 0;
        for (int i = 0; i < stash_depth; i++) if (stash[i] != SLOT_FULL) stash_may_free = 1;
        if (stash_may_free)
          for (int w = 0; w < WAYS; w++)
            if ((!rr0_known || w == rr0) && state[0][w] != SLOT_FREE)
              add_outcome(allowed, FWD_DISPLACE, bank_location(0, w, bucket_a));
      end

      // Stash insert only while a relocation holds its reserved entry
      if (relocation_open)
        for (int i = 0; i < stash_depth; i++) begin
          if (relocation_reserved >= 0 && i == relocation_reserved) continue;
          if (stash[i] == SLOT_FULL) continue;
          add_outcome(allowed, FWD_STASH, stash_location(i));
          if (stash[i] == SLOT_FREE && relocation_reserved != -2) break;
        end

      certain_room = 0;
      for (int i = 0; i < stash_depth; i++)
        if (stash[i] == SLOT_FREE &&
            (!relocation_open || (relocation_reserved >= 0 && i != relocation_reserved)))
          certain_room = 1;
      if (!certain_room) add_outcome(allowed, TABLE_FULL, LOCATION_NONE);
    endfunction

    // ------------------------------------------------------------------------
    // Hit outcome of one epoch and stamp pair
    // ------------------------------------------------------------------------
    function void hit_result(flow_t flow, descriptor_t d, int hops, int e, int s,
                             output logic [3:0] status, output logic [9:0] service_instance,
                             output flow_t next, output bit stamped);
      int m;
      next             = flow;
      stamped          = 0;
      service_instance = d.service_instance;
      if (!d.direction) begin
        if (flow.path == d.path) begin
          if (!flow.mask[d.hop] || flow.instances[d.hop] != d.service_instance) begin
            status                  = FWD_RECORD;
            next.mask[d.hop]        = 1'b1;
            next.instances[d.hop]   = d.service_instance;
            stamped                 = 1;
          end else if (s != e) begin
            status  = FWD_REFRESH;
            stamped = 1;
          end else begin
            status  = FWD_HIT;
            stamped = 1;
          end
        end else begin
          status                = FWD_PATH_CHANGE;
          next.path             = d.path;
          next.mask             = '0;
          next.mask[d.hop]      = 1'b1;
          next.instances        = '0;
          next.instances[d.hop] = d.service_instance;
          stamped               = 1;
        end
      end else begin
        m = hops - 1 - d.hop;
        if (flow.path == d.path) begin
          if (flow.mask[m]) begin
            status           = RET_FORCED;
            service_instance = flow.instances[m];
          end else begin
            status = RET_MISS_HOP;
          end
          stamped = 1;
        end else begin
          status = RET_MISS_HOP;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Location of a hit
    // ------------------------------------------------------------------------
    function string check_hit_location(logic [103:0] key, logic [11:0] location, int low, int high);
      flow_t flow;
      flow = flows[key];
      if (flow.located && !floating.exists(key)) begin
        if (location != flow.location)
          return $sformatf("flow at %s, decision names %s", location_name(flow.location),
                           location_name(location));
        return "";
      end
      if (location == LOCATION_RELOCATION) begin
        if (!relocation_open) return "relocation register named with no relocation in flight";
        return "";
      end
      if (location[11]) begin
        if (location[10:5] != 0 || location[4:0] >= stash_depth)
          return $sformatf("bad stash location %03h", location);
      end else begin
        if (location[9:8] == 2'd3) return $sformatf("way 3 in location %03h", location);
        if (location[10] == 0 && location[7:0] != flow.bucket_a)
          return $sformatf("table 0 bucket %02h, bucket A is %02h", location[7:0], flow.bucket_a);
        if (location[10] == 1 && location[7:0] != flow.bucket_b)
          return $sformatf("table 1 bucket %02h, bucket B is %02h", location[7:0], flow.bucket_b);
      end
      if (holds_other(location, key))
        if (liveness(flows[occupant[location]], low, high) == LIVE_ALWAYS)
          return $sformatf("%s already holds live flow %026h", location_name(location), occupant[location]);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Check one decision against its descriptor
    // ------------------------------------------------------------------------
    function string check(descriptor_t d, decision_t seen, int hint_low, int hint_high);
      logic [103:0] key;
      logic [7:0]   bucket_a;
      logic [7:0]   bucket_b;
      logic [31:0]  word;
      int           hops;
      int           low;
      int           high;
      string        error;

      key      = canonical_key(d);
      bucket_a = bucket_a_of(key);
      bucket_b = bucket_b_of(key);
      low      = (hint_low > epoch_low) ? hint_low : epoch_low;
      high     = (hint_high > low) ? hint_high : low;
      if (low > epoch_low) begin
        epoch_low = low;
        purge(low);
      end
      walker_mobile = aging_possible(high);
      if (walker_mobile) mobilise_stash(low, high);

      expected_text = "";
      current_text  = $sformatf("descriptor %s, decision %s", descriptor_text(d), decision_text(seen));
      if (seen.handle != d.handle || seen.hop != d.hop || seen.direction != d.direction)
        return "handle, hop or direction not passed through";

      word = path_word[d.path];
      hops = word[2:0];
      if (!word[3] || hops < 1 || hops > 6) begin
        expected_text = "PATH_DISABLED at 000";
        error = expect_plain(d, seen, PATH_DISABLED);
        if (error == "") count_status[seen.status]++;
        return error;
      end
      if (d.hop >= hops) begin
        expected_text = "RANGE_ERROR at 000";
        error = expect_plain(d, seen, RANGE_ERROR);
        if (error == "") count_status[seen.status]++;
        return error;
      end

      error = check_lookup(d, seen, key, bucket_a, bucket_b, hops, low, high);
      if (error == "") count_status[seen.status]++;
      return error;
    endfunction

    function string expect_plain(descriptor_t d, decision_t seen, logic [3:0] status);
      if (seen.status != status || seen.location != LOCATION_NONE ||
          seen.service_instance != d.service_instance)
        return $sformatf("expected %s at 000 with the descriptor's instance", status_name(status));
      return "";
    endfunction

    function string check_lookup(descriptor_t d, decision_t seen, logic [103:0] key,
                                 logic [7:0] bucket_a, logic [7:0] bucket_b, int hops,
                                 int low, int high);
      bit          known;
      int          live;
      flow_t       flow;
      flow_t       next;
      flow_t       result;
      logic [3:0]  status;
      logic [9:0]  service_instance;
      bit          stamped;
      bit          matched;
      int          consistent_low;
      int          stamp_low;
      int          stamp_high;
      bit          hit_possible;
      bit          miss_possible;
      bit          seen_is_hit;
      outcome_t    allowed [$];
      string       error;

      known = flows.exists(key);
      live  = LIVE_NEVER;
      if (known) live = liveness(flows[key], low, high);
      hit_possible  = (live != LIVE_NEVER);
      miss_possible = (live != LIVE_ALWAYS);

      if (!d.direction)
        seen_is_hit = seen.status inside {FWD_HIT, FWD_RECORD, FWD_REFRESH, FWD_PATH_CHANGE};
      else
        seen_is_hit = seen.status inside {RET_FORCED, RET_MISS_HOP};

      // Hit branch
      if (hit_possible) begin
        flow = flows[key];
        expected_text = "";
        for (int e = low; e <= high; e++)
          for (int s = flow.stamp_low; s <= flow.stamp_high; s++) begin
            if (!may_be_live(e, s)) continue;
            hit_result(flow, d, hops, e, s, status, service_instance, next, stamped);
            expected_text = {expected_text, $sformatf("%s inst %03h at %s; ", status_name(status),
                             service_instance, flow.located && !floating.exists(key) ?
                             location_name(flow.location) : "its place")};
          end
      end
      if (miss_possible) begin
        if (!d.direction) begin
          allocation_outcomes(key, bucket_a, bucket_b, low, high, allowed);
          foreach (allowed[i])
            expected_text = {expected_text, $sformatf("%s at %s; ", status_name(allowed[i].status),
                             allowed[i].status == TABLE_FULL ? "000" : location_name(allowed[i].location))};
        end else begin
          expected_text = {expected_text, "RET_MISS_FLOW at 000; "};
        end
      end

      if (seen_is_hit) begin
        if (!hit_possible)
          return known ? "hit on a flow that is idle at every possible epoch" : "hit on an unknown flow";
        matched        = 0;
        consistent_low = high + 1;
        stamp_low      = 1 << 30;
        stamp_high     = -1;
        for (int e = low; e <= high; e++)
          for (int s = flow.stamp_low; s <= flow.stamp_high; s++) begin
            if (!may_be_live(e, s)) continue;
            hit_result(flow, d, hops, e, s, status, service_instance, next, stamped);
            if (status != seen.status || service_instance != seen.service_instance) continue;
            matched = 1;
            result  = next;
            if (e < consistent_low) consistent_low = e;
            if ((stamped ? e : s) < stamp_low) stamp_low = stamped ? e : s;
            if ((stamped ? e : s) > stamp_high) stamp_high = stamped ? e : s;
          end
        if (!matched) return "status or instance of a hit differs";
        error = check_hit_location(key, seen.location, low, high);
        if (error != "") return error;
        result.stamp_low  = stamp_low;
        result.stamp_high = stamp_high;
        result.located    = flows[key].located;
        result.location   = flows[key].location;
        flows[key]        = result;
        raise_epoch(consistent_low);
        learn_location(key, seen.location);
        return "";
      end

      // Miss branch
      if (!miss_possible)
        return "miss for a live flow";
      if (d.direction) begin
        if (seen.status != RET_MISS_FLOW || seen.location != LOCATION_NONE ||
            seen.service_instance != d.service_instance)
          return "expected RET_MISS_FLOW at 000";
        if (known) retire_missed(key, low, high);
        return "";
      end
      matched = 0;
      foreach (allowed[i])
        if (allowed[i].status == seen.status && allowed[i].location == seen.location) matched = 1;
      if (!matched || seen.service_instance != d.service_instance)
        return "new-entry outcome not among the allowed ones";
      if (known) retire_missed(key, low, high);
      apply_allocation(d, seen, key, bucket_a, bucket_b, low, high);
      return "";
    endfunction

    // Raises the lower bound that decisions prove, and keeps the proof
    function void raise_epoch(int value);
      if (value > epoch_low) begin
        epoch_reason = $sformatf("epoch >= %0d from %s", value, current_text);
        epoch_low = value;
        purge(value);
      end
    endfunction

    // A miss on a flow that may have been idle proves that it was
    function void retire_missed(logic [103:0] key, int low, int high);
      int first_dead;
      flow_t flow;
      flow = flows[key];
      first_dead = high + 1;
      current_text = $sformatf("%s, which finds stamp %0d..%0d at epoch %0d..%0d with %s",
                               current_text, flow.stamp_low, flow.stamp_high, low, high, limit_text());
      for (int e = low; e <= high; e++)
        for (int s = flow.stamp_low; s <= flow.stamp_high; s++)
          if (may_be_idle(e, s) && e < first_dead) first_dead = e;
      remove_flow(key);
      raise_epoch(first_dead);
    endfunction

    function void learn_location(logic [103:0] key, logic [11:0] location);
      if (!flows.exists(key)) return;
      if (flows[key].located && !floating.exists(key)) return;
      if (location == LOCATION_RELOCATION) return;
      if (relocation_open || walker_mobile) begin
        if (holds_other(location, key)) remove_flow(occupant[location]);
        return;
      end
      place_flow(key, location);
    endfunction

    function void apply_allocation(descriptor_t d, decision_t seen, logic [103:0] key,
                                   logic [7:0] bucket_a, logic [7:0] bucket_b, int low, int high);
      flow_t        flow;
      logic [103:0] victim;
      bit           victim_known;

      flow.key        = key;
      flow.path       = d.path;
      flow.mask       = '0;
      flow.mask[d.hop] = 1'b1;
      flow.instances  = '0;
      flow.instances[d.hop] = d.service_instance;
      flow.stamp_low  = low;
      flow.stamp_high = high;
      flow.located    = 0;
      flow.location   = LOCATION_NONE;
      flow.bucket_a   = bucket_a;
      flow.bucket_b   = bucket_b;

      case (seen.status)
        FWD_INSERT, FWD_STASH: begin
          flows[key] = flow;
          place_flow(key, seen.location);
          if (relocation_open) expand_relocation(low, high);
        end
        FWD_DISPLACE: begin
          victim_known = occupant.exists(seen.location);
          if (victim_known) victim = occupant[seen.location];
          if (relocation_open) begin
            relocation_open = 0;
            relocation_roots.delete();
          end
          // Reserve the lowest stash entry that is free
          relocation_reserved = -1;
          for (int i = 0; i < stash_depth; i++) begin
            int st;
            st = stash_state(i, key, low, high);
            if (st == SLOT_FULL) continue;
            stash_uncertain[i] = 1;
            if (relocation_reserved == -1) relocation_reserved = (st == SLOT_FREE) ? i : -2;
            else relocation_reserved = -2;
            if (st == SLOT_FREE) break;
          end
          if (victim_known) begin
            float_flow(victim);
            relocation_roots.push_back(victim);
          end else begin
            foreach (floating_at[0][bucket_a][k]) relocation_roots.push_back(k);
          end
          flows[key] = flow;
          place_flow(key, seen.location);
          rr0       = (seen.location[9:8] + 1) % 3;
          rr0_known = 1;
          relocation_open = 1;
          expand_relocation(low, high);
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Counter bounds
    // ------------------------------------------------------------------------
    function longint unsigned count_of(logic [15:0] codes);
      longint unsigned total;
      total = 0;
      for (int i = 0; i < 16; i++) if (codes[i]) total += count_status[i];
      return total;
    endfunction

    // Returns the counter's value range from the decisions seen so far
    function void counter_bounds(logic [15:0] address, output longint unsigned low,
                                 output longint unsigned high, output bit exact);
      exact = 1;
      case (address)
        16'h0010: low = count_of(16'h777F);
        16'h0011: low = count_of(16'h0547);
        16'h0012: low = count_of(16'h0042);
        16'h0013: low = count_of(16'h0038);
        16'h0016: low = count_of(16'h1000);
        16'h0017: low = count_of(16'h0100);
        16'h0018: low = count_of(16'h0600);
        16'h0019: low = 0;
        default:  low = 0;
      endcase
      high = low;
      case (address)
        16'h0014: begin
          low   = count_status[FWD_DISPLACE];
          high  = count_status[FWD_DISPLACE] * (MAX_MOVES + 1);
          exact = 0;
        end
        16'h0015: begin
          low   = count_status[FWD_STASH];
          high  = count_status[FWD_STASH] + count_status[FWD_DISPLACE];
          exact = 0;
        end
        16'h001A: begin
          low   = 0;
          high  = 64'hFFFF_FFFF;
          exact = 0;
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Probe for a flow: a forward at a recorded hop that writes nothing
    // ------------------------------------------------------------------------
    function bit probe(logic [103:0] key, logic [33:0] handle, output descriptor_t d);
      flow_t flow;
      int    hops;
      if (!flows.exists(key)) return 0;
      flow = flows[key];
      hops = path_word[flow.path][2:0];
      if (!path_word[flow.path][3] || hops < 1 || hops > 6) return 0;
      d = '0;
      for (int h = 0; h < hops; h++)
        if (flow.mask[h]) begin
          d.source_address      = key[31:0];
          d.destination_address = key[63:32];
          d.source_port         = key[79:64];
          d.destination_port    = key[95:80];
          d.protocol            = key[103:96];
          d.path                = flow.path;
          d.hop                 = h[2:0];
          d.direction           = 1'b0;
          d.service_instance    = flow.instances[h];
          d.handle              = handle;
          return 1;
        end
      return 0;
    endfunction

  endclass

  // ==========================================================================
  // Keys with chosen buckets
  // ==========================================================================
  // The two CRCs are affine in the key, so a key with given buckets is found
  // by flipping port and protocol bits. The addresses are kept distinct and
  // unchanged, so the flipped key is still canonical.
  class ivy_sft_keys;

    localparam int FREE_BITS = 40;
    localparam int FIRST_BIT = 64;

    logic [15:0] basis      [16];
    logic [39:0] basis_mask [16];
    bit          basis_valid[16];

    function new();
      logic [15:0] zero;
      logic [15:0] vector;
      logic [39:0] mask;
      logic [103:0] unit;
      zero = signature('0);
      foreach (basis_valid[p]) basis_valid[p] = 0;
      for (int j = 0; j < FREE_BITS; j++) begin
        unit = '0;
        unit[FIRST_BIT + j] = 1'b1;
        vector = signature(unit) ^ zero;
        mask   = '0;
        mask[j] = 1'b1;
        for (int p = 15; p >= 0; p--) begin
          if (!vector[p]) continue;
          if (basis_valid[p]) begin
            vector = vector ^ basis[p];
            mask   = mask ^ basis_mask[p];
          end else begin
            basis[p]       = vector;
            basis_mask[p]  = mask;
            basis_valid[p] = 1;
            break;
          end
        end
      end
    endfunction

    static function logic [15:0] signature(logic [103:0] key);
      return {bucket_b_of(key), bucket_a_of(key)};
    endfunction

    function logic [103:0] random_key();
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] low;
      logic [31:0] high;
      first  = $urandom;
      second = $urandom;
      if (first == second) second = first + 1;
      low  = (first < second) ? first : second;
      high = (first < second) ? second : first;
      return {8'($urandom), 16'($urandom), 16'($urandom), high, low};
    endfunction

    // bucket_a or bucket_b below 0 leaves that bucket free
    function logic [103:0] key_in(int bucket_a, int bucket_b);
      logic [103:0] key;
      logic [15:0]  target;
      logic [15:0]  change;
      logic [39:0]  flips;
      key    = random_key();
      target = signature(key);
      if (bucket_a >= 0) target[7:0]  = bucket_a[7:0];
      if (bucket_b >= 0) target[15:8] = bucket_b[7:0];
      change = signature(key) ^ target;
      flips  = '0;
      for (int p = 15; p >= 0; p--) begin
        if (!change[p]) continue;
        if (!basis_valid[p]) return key;
        change = change ^ basis[p];
        flips  = flips ^ basis_mask[p];
      end
      key[FIRST_BIT +: FREE_BITS] = key[FIRST_BIT +: FREE_BITS] ^ flips;
      return key;
    endfunction

  endclass

  // Descriptor of a key, in canonical order or swapped
  function automatic descriptor_t descriptor_of(logic [103:0] key, bit swap, logic [7:0] path,
                                                int hop, bit direction, logic [9:0] service_instance,
                                                logic [33:0] handle);
    descriptor_t d;
    d.protocol         = key[103:96];
    d.path             = path;
    d.hop              = hop[2:0];
    d.direction        = direction;
    d.service_instance = service_instance;
    d.handle           = handle;
    if (!swap) begin
      d.source_address      = key[31:0];
      d.source_port         = key[79:64];
      d.destination_address = key[63:32];
      d.destination_port    = key[95:80];
    end else begin
      d.source_address      = key[63:32];
      d.source_port         = key[95:80];
      d.destination_address = key[31:0];
      d.destination_port    = key[79:64];
    end
    return d;
  endfunction

endpackage
