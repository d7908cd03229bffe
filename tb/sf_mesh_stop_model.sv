package sf_mesh_stop_model_pkg;
  import sf_pkg::*;
  import sf_cluster_model_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    logic [34:0] line;
    logic [4:0] tracker;
    int cluster;
    bit kind;              // 0 discovery, 1 back-invalidation
    bit stale;             // sent before a reset, delivered after it
    bit held;
    bit owned;
    logic [31:0] word;
    longint due;
  } answer_t;

  class sf_mesh_stop_model;
    sf_cluster_model clusters;
    answer_t pending[$];
    bit held_lines [logic [34:0]];
    bit hold_everything;
    longint last_due [16];         // a cluster takes its snoops in the order they were sent
    bit ordered;
    int min_delay;
    int max_delay;
    logic [31:0] random_state;

    function new(sf_cluster_model clusters, int seed);
      this.clusters = clusters;
      random_state = 32'h9E37_79B9 ^ seed;
      min_delay = 2;
      max_delay = 12;
      hold_everything = 0;
      ordered = 1;
      foreach (last_due[c])
        last_due[c] = 0;
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int delay();
      if (max_delay <= min_delay)
        return min_delay;
      return min_delay + int'(next_random() % (max_delay - min_delay + 1));
    endfunction

    // Pending answers turn stale across a reset, and wait until released
    function void reset(bit keep_as_late);
      if (!keep_as_late)
        pending.delete();
      foreach (pending[i]) begin
        pending[i].stale = 1;
        pending[i].due = NEVER;
      end
      held_lines.delete();
      hold_everything = 0;
      foreach (last_due[c])
        last_due[c] = 0;
    endfunction

    function void accept_snoop(logic [63:0] data, longint now);
      answer_t answer;
      logic [15:0] targets;
      targets = data[SNP_TARGETS_LSB +: 16];
      answer.line = data[39:5];
      answer.tracker = data[SNP_TRACKER_LSB +: 5];
      answer.kind = data[SNP_KIND];
      answer.stale = 0;
      answer.held = 0;
      answer.owned = 0;
      answer.word = 0;
      for (int c = 0; c < 16; c++) begin
        if (targets[c]) begin
          answer.cluster = c;
          answer.due = (hold_everything || held_lines.exists(answer.line)) ? NEVER : in_order(c, now + delay());
          pending.push_back(answer);
        end
      end
    endfunction

    function longint in_order(int cluster, longint due);
      if (!ordered)
        return due;
      if (due <= last_due[cluster])
        due = last_due[cluster] + 1;
      last_due[cluster] = due;
      return due;
    endfunction

    function void hold_line(logic [34:0] line);
      held_lines[line] = 1;
    endfunction

    function void release_line(logic [34:0] line, longint now);
      held_lines.delete(line);
      foreach (pending[i])
        if (pending[i].line == line && !pending[i].stale && pending[i].due == NEVER)
          pending[i].due = in_order(pending[i].cluster, now + delay());
    endfunction

    function void release_all(longint now);
      held_lines.delete();
      hold_everything = 0;
      foreach (pending[i])
        if (pending[i].due == NEVER)
          pending[i].due = in_order(pending[i].cluster, now + delay());
    endfunction

    function void add_raw(logic [31:0] word, longint due);
      answer_t answer;
      answer = '{line: 0, tracker: word[4:0], cluster: word[18:15], kind: 0, stale: 1,
                 held: word[19], owned: word[20], word: word, due: due};
      pending.push_back(answer);
    endfunction

    function int waiting();
      int count;
      count = 0;
      foreach (pending[i])
        if (pending[i].due != NEVER)
          count++;
      return count;
    endfunction

    function int held();
      return pending.size() - waiting();
    endfunction

    // The answer is taken from the cluster when it leaves, so a back-invalidated copy goes then
    function bit next_answer(longint now, output answer_t answer);
      int pick;
      pick = -1;
      foreach (pending[i])
        if (pending[i].due <= now && (pick < 0 || pending[i].due < pending[pick].due))
          pick = i;
      if (pick < 0)
        return 0;
      answer = pending[pick];
      pending.delete(pick);
      if (!answer.stale) begin
        if (answer.kind) begin
          clusters.drop(answer.line, answer.cluster);
        end else begin
          answer.held = clusters.holds_line(answer.line, answer.cluster);
          answer.owned = clusters.owns(answer.line, answer.cluster);
        end
        answer.word = 0;
        answer.word[ANS_TRACKER_LSB +: 5] = answer.tracker;
        answer.word[ANS_BANK_LSB +: 2] = answer.line[1:0];
        answer.word[ANS_SET_LSB +: 8] = answer.line[9:2];
        answer.word[ANS_CLUSTER_LSB +: 4] = answer.cluster[3:0];
        answer.word[ANS_HELD] = answer.held;
        answer.word[ANS_OWNED] = answer.owned;
      end
      return 1;
    endfunction
  endclass

endpackage
