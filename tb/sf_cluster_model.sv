package sf_cluster_model_pkg;

  class sf_cluster_model;
    logic [15:0] holds [logic [34:0]];
    int owner [logic [34:0]];

    function new();
      reset();
    endfunction

    function void reset();
      holds.delete();
      owner.delete();
    endfunction

    function logic [15:0] holders(logic [34:0] line);
      if (holds.exists(line))
        return holds[line];
      return 16'h0;
    endfunction

    function bit holds_line(logic [34:0] line, int cluster);
      return holders(line)[cluster];
    endfunction

    function bit owns(logic [34:0] line, int cluster);
      if (!owner.exists(line))
        return 0;
      return owner[line] == cluster;
    endfunction

    function void grant_shared(logic [34:0] line, int cluster);
      holds[line] = holders(line) | (16'h1 << cluster);
      if (owner.exists(line))
        if (owner[line] != cluster)
          owner.delete(line);
    endfunction

    // The LLC invalidates every other holder before the grant
    function void grant_unique(logic [34:0] line, int cluster);
      holds[line] = 16'h1 << cluster;
      owner[line] = cluster;
    endfunction

    function void drop(logic [34:0] line, int cluster);
      logic [15:0] mask;
      mask = holders(line) & ~(16'h1 << cluster);
      if (owns(line, cluster))
        owner.delete(line);
      if (mask == 0)
        holds.delete(line);
      else
        holds[line] = mask;
    endfunction
  endclass

endpackage
