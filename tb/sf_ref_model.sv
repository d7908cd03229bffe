package sf_ref_model_pkg;
  import sf_pkg::*;

  typedef struct {
    bit certain;           // the model can predict this lookup exactly
    bit respond;
    bit discover;
    bit hit;
    bit owned;
    bit error;
    bit check_hit;
    bit check_owned;
    bit check_holders;
    logic [15:0] holders_required;
    logic [15:0] holders_allowed;
  } expected_t;

  typedef struct {
    logic [34:0] line;
    logic [15:0] targets;
    logic [15:0] uncertain_targets;
    bit certain;
  } victim_t;

  typedef struct {
    int tag_singles;       // ways with one tag bit flipped
    logic [7:0] tag_doubles;  // ways with two tag bits flipped
    bit presence_flip;
    bit meta_single;
    bit meta_double;
    int way;
  } fault_t;

  class sf_ref_model;
    logic [24:0] tag [4][256][8];
    bit owned [4][256][8];
    logic [15:0] presence [4][256][8];
    logic [15:0] maybe [4][256][8];     // bits the slice may or may not have recorded
    logic [2:0] counter [4][256];
    bit lost [4][256];
    bit counter_known [4][256];
    logic [6:0] plru [4][256];
    logic [7:0] touched [4][256];
    bit certain [4][256];
    longint counter_changed [4][256];
    fault_t armed [4];
    bit armed_valid [4];
    fault_t faults [4][256];
    bit faults_valid [4][256];
    victim_t victims[$];

    // REGISTER IMAGES
    int unsigned corrected [4];
    int unsigned uncorrectable [4];
    int unsigned parity [4];
    int unsigned meta_errors [4];
    int unsigned saturations [4];
    int unsigned lost_sets [4];
    int unsigned back_invalidations;
    int unsigned cancelled_reinstalls;
    int unsigned drops;

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 256; s++) begin
          for (int w = 0; w < 8; w++) begin
            tag[b][s][w] = 0;
            owned[b][s][w] = 0;
            presence[b][s][w] = 0;
            maybe[b][s][w] = 0;
          end
          counter[b][s] = 0;
          lost[b][s] = 0;
          counter_known[b][s] = 1;
          plru[b][s] = 0;
          touched[b][s] = 0;
          certain[b][s] = 1;
          counter_changed[b][s] = 0;
          faults_valid[b][s] = 0;
        end
        armed_valid[b] = 0;
        corrected[b] = 0;
        uncorrectable[b] = 0;
        parity[b] = 0;
        meta_errors[b] = 0;
        saturations[b] = 0;
        lost_sets[b] = 0;
      end
      victims.delete();
      back_invalidations = 0;
      cancelled_reinstalls = 0;
      drops = 0;
    endfunction

    // PSEUDO-LRU
    function logic [6:0] touch_tree(logic [6:0] tree, int way);
      tree[0] = (way < 4);
      if (way < 4)
        tree[1] = (way < 2);
      else
        tree[2] = (way < 6);
      tree[3 + way / 2] = (way % 2 == 0);
      return tree;
    endfunction

    function int tree_victim(logic [6:0] tree);
      int pair;
      if (tree[0])
        pair = tree[2] ? 3 : 2;
      else
        pair = tree[1] ? 1 : 0;
      return 2 * pair + int'(tree[3 + pair]);
    endfunction

    function void touch(int b, int s, int way);
      plru[b][s] = touch_tree(plru[b][s], way);
      touched[b][s][way] = 1;
    endfunction

    function bit way_valid(int b, int s, int w);
      if (presence[b][s][w] == 0 && maybe[b][s][w] != 0)
        certain[b][s] = 0;
      return presence[b][s][w] != 0;
    endfunction

    function void count_set(int b, int s, longint now, int delta);
      int value;
      value = int'(counter[b][s]) + delta;
      if (value < 0)
        value = 0;
      if (value > 7)
        value = 7;
      counter[b][s] = value[2:0];
      counter_changed[b][s] = now;
    endfunction

    function void set_lost(int b, int s, longint now);
      if (!lost[b][s])
        lost_sets[b]++;
      lost[b][s] = 1;
      counter_changed[b][s] = now;
    endfunction

    // FAULT INJECTION
    function void arm(int b, logic [31:0] inject);
      armed[b] = '{tag_singles: int'(inject[0]), tag_doubles: inject[1] ? 8'h1 << inject[10:8] : 8'h0,
                   presence_flip: inject[2], meta_single: inject[3], meta_double: inject[4],
                   way: int'(inject[10:8])};
      armed_valid[b] = inject[4:0] != 0;
    endfunction

    function void wrote_row(int b, int s);
      if (armed_valid[b]) begin
        faults[b][s] = armed[b];
        faults_valid[b][s] = 1;
        armed_valid[b] = 0;
      end
    endfunction

    // A fault planted straight into the SRAM models, seen at the next read of its row
    function void planted(int b, int s, fault_t fault);
      faults[b][s] = fault;
      faults_valid[b][s] = 1;
    endfunction

    // A fault shows at the first read of its row; returns 1 for an uncorrectable tag
    function bit read_faults(int b, int s, longint now);
      fault_t fault;
      bit result;
      result = 0;
      if (!faults_valid[b][s])
        return 0;
      fault = faults[b][s];
      faults_valid[b][s] = 0;
      corrected[b] += fault.tag_singles;
      if (fault.presence_flip) begin
        parity[b]++;
        presence[b][s][fault.way] = 16'hFFFF;
        maybe[b][s][fault.way] = 0;
        if (!touched[b][s][fault.way])
          certain[b][s] = 0;
      end
      if (fault.meta_single)
        meta_errors[b]++;
      if (fault.meta_double) begin
        meta_errors[b]++;
        set_lost(b, s, now);
        counter_known[b][s] = 0;
      end
      for (int w = 0; w < 8; w++) begin
        if (fault.tag_doubles[w]) begin
          uncorrectable[b]++;
          presence[b][s][w] = 0;
          maybe[b][s][w] = 0;
          owned[b][s][w] = 0;
          set_lost(b, s, now);
          result = 1;
        end
      end
      return result;
    endfunction

    // A discovering lookup gives no response, so its reading of a fault is applied here
    function void discovery_seen(logic [34:0] line, longint now);
      void'(read_faults(line[1:0], line[9:2], now));
      wrote_row(line[1:0], line[9:2]);
    endfunction

    function logic [34:0] victim_line(int b, int s);
      int way;
      way = tree_victim(plru[b][s]);
      return {tag[b][s][way], s[7:0], b[1:0]};
    endfunction

    function int way_of(logic [34:0] line);
      for (int w = 0; w < 8; w++)
        if (presence[line[1:0]][line[9:2]][w] != 0 && tag[line[1:0]][line[9:2]][w] == line[34:10])
          return w;
      return -1;
    endfunction

    function bit discovery_expected(logic [34:0] line, longint now);
      int b;
      int s;
      b = line[1:0];
      s = line[9:2];
      if (!certain[b][s] || faults_valid[b][s] || lost[b][s] || counter[b][s] != 0)
        return 1;
      return now - counter_changed[b][s] < 16;
    endfunction

    // VICTIM AND ALLOCATION
    function int allocate(int b, int s, logic [24:0] new_tag);
      int way;
      logic [15:0] victim_presence;
      way = -1;
      for (int w = 0; w < 8; w++)
        if (way < 0 && !way_valid(b, s, w))
          way = w;
      if (way < 0) begin
        if (touched[b][s] != 8'hFF)
          certain[b][s] = 0;
        if (!counter_known[b][s])
          certain[b][s] = 0;
        way = tree_victim(plru[b][s]);
        victim_presence = presence[b][s][way] | maybe[b][s][way];
        if (maybe[b][s][way] != 0)
          certain[b][s] = 0;
        if ($countones(victim_presence) == 1 && counter[b][s] < 7) begin
          counter[b][s] = counter[b][s] + 1;
          drops++;
        end else begin
          if ($countones(victim_presence) == 1)
            saturations[b]++;
          back_invalidations++;
          victims.push_back('{line: {tag[b][s][way], s[7:0], b[1:0]}, targets: victim_presence,
                               uncertain_targets: maybe[b][s][way], certain: certain[b][s]});
        end
      end
      tag[b][s][way] = new_tag;
      owned[b][s][way] = 0;
      presence[b][s][way] = 0;
      maybe[b][s][way] = 0;
      touch(b, s, way);
      return way;
    endfunction

    // LOOKUP
    // Applies one lookup in the order the slice made it. found and found_owned are a
    // reinstall's discovered holders, counted the unanswered back-invalidation targets
    // the slice may add.
    function expected_t lookup(logic [2:0] op, logic [3:0] cluster, logic [34:0] line, bit reinstall,
                               logic [15:0] found, bit found_owned, logic [15:0] counted, longint now);
      expected_t e;
      e = apply(op, cluster, line, reinstall, found, found_owned, counted, now);
      wrote_row(line[1:0], line[9:2]);
      return e;
    endfunction

    function expected_t apply(logic [2:0] op, logic [3:0] cluster, logic [34:0] line, bit reinstall,
                              logic [15:0] found, bit found_owned, logic [15:0] counted, longint now);
      expected_t e;
      int b;
      int s;
      int way;
      logic [24:0] line_tag;
      logic [15:0] me;
      logic [15:0] prior;
      bit needs_holders;

      b = line[1:0];
      s = line[9:2];
      line_tag = line[34:10];
      me = 16'h1 << cluster;
      needs_holders = op == OP_READ_SHARED || op == OP_READ_UNIQUE;
      e = '{certain: 1, respond: 1, discover: 0, hit: 0, owned: 0, error: 0, check_hit: 1,
            check_owned: 1, check_holders: 1, holders_required: 0, holders_allowed: counted};

      if (op > OP_QUERY) begin
        e.error = 1;
        e.check_hit = 0;
        e.check_owned = 0;
        e.check_holders = 0;
        return e;
      end

      if (read_faults(b, s, now)) begin
        if (needs_holders) begin
          e.respond = 0;
          e.discover = 1;
          if (reinstall)
            certain[b][s] = 0;
        end else begin
          e.error = 1;
          e.check_owned = 0;
          e.check_holders = 0;
        end
        e.certain = certain[b][s];
        return e;
      end

      way = -1;
      for (int w = 0; w < 8; w++)
        if (way < 0 && way_valid(b, s, w) && tag[b][s][w] == line_tag)
          way = w;

      // HIT
      if (way >= 0) begin
        prior = presence[b][s][way];
        e.hit = 1;
        e.holders_required = prior & ~me;
        e.holders_allowed |= (prior | maybe[b][s][way]) & ~me;
        e.owned = owned[b][s][way] && (prior & ~me) != 0;
        if (owned[b][s][way] && (prior & ~me) == 0)
          e.check_owned = 0;
        if (reinstall)
          cancelled_reinstalls++;
        case (op)
          OP_READ_SHARED: begin
            owned[b][s][way] = 0;
            presence[b][s][way] = prior | me;
            maybe[b][s][way] |= counted & ~(prior | me);
          end
          OP_READ_UNIQUE: begin
            presence[b][s][way] = me;
            maybe[b][s][way] = 0;
            owned[b][s][way] = 1;
          end
          OP_EVICT: begin
            e.holders_required = 0;
            e.holders_allowed = 0;
            e.check_owned = 0;
            presence[b][s][way] = prior & ~me;
            maybe[b][s][way] &= ~me;
            owned[b][s][way] = owned[b][s][way] && (prior & ~me) != 0;
          end
          default: ;
        endcase
        touch(b, s, way);
        e.certain = certain[b][s];
        return e;
      end

      // REINSTALL THAT MISSES
      if (reinstall) begin
        if (found == 0 && !needs_holders) begin
          if (op == OP_EVICT)
            e.holders_allowed = 0;
          e.certain = certain[b][s];
          return e;
        end
        if (!needs_holders || (found != 0 && counter[b][s] == 0) || (found != 0 && counter[b][s] == 7))
          certain[b][s] = 0;
        e.hit = found != 0;
        e.holders_required = found & ~me;
        e.holders_allowed |= found & ~me;
        e.owned = found_owned && (found & ~me) != 0;
        e.check_owned = (found & ~me) != 0;
        way = allocate(b, s, line_tag);
        if (op == OP_READ_UNIQUE) begin
          presence[b][s][way] = me;
          owned[b][s][way] = 1;
        end else begin
          presence[b][s][way] = found | me;
          maybe[b][s][way] = counted & ~(found | me);
        end
        if (found != 0)
          count_set(b, s, now, -1);
        e.certain = certain[b][s];
        return e;
      end

      // MISS
      if (!needs_holders) begin
        if (op == OP_EVICT)
          e.holders_allowed = 0;
        e.certain = certain[b][s];
        return e;
      end
      if (counter[b][s] != 0 || lost[b][s]) begin
        e.respond = 0;
        e.discover = 1;
        e.certain = certain[b][s];
        return e;
      end
      way = allocate(b, s, line_tag);
      presence[b][s][way] = me;
      if (op == OP_READ_UNIQUE)
        owned[b][s][way] = 1;
      else
        maybe[b][s][way] = counted & ~me;
      e.certain = certain[b][s];
      return e;
    endfunction

    // A hit names the entry's other holders, which settles the bits the model was unsure of
    function void resolve(logic [34:0] line, logic [3:0] cluster, logic [15:0] holders);
      int b;
      int s;
      int way;
      logic [15:0] unsure;
      b = line[1:0];
      s = line[9:2];
      way = way_of(line);
      if (way < 0)
        return;
      unsure = maybe[b][s][way] & ~(16'h1 << cluster);
      presence[b][s][way] |= unsure & holders;
      maybe[b][s][way] &= ~unsure;
    endfunction

    function bit bank_certain(int b);
      for (int s = 0; s < 256; s++)
        if (!certain[b][s])
          return 0;
      return 1;
    endfunction

    function bit is_certain(logic [34:0] line);
      return certain[line[1:0]][line[9:2]];
    endfunction

    function bit present(logic [34:0] line);
      int b;
      int s;
      b = line[1:0];
      s = line[9:2];
      for (int w = 0; w < 8; w++)
        if (presence[b][s][w] != 0 && tag[b][s][w] == line[34:10])
          return 1;
      return 0;
    endfunction

    function logic [2:0] stash_counter(logic [34:0] line);
      return counter[line[1:0]][line[9:2]];
    endfunction

    function bit set_lost_bit(logic [34:0] line);
      return lost[line[1:0]][line[9:2]];
    endfunction
  endclass

endpackage
