// Tree pseudo-LRU of eight ways: victim and touch.
module sf_plru (
  input  logic [6:0] tree,       // node 0 root, 1-2 middle, 3-6 leaves; 1 points right
  input  logic [2:0] touch_way,
  output logic [2:0] victim,
  output logic [6:0] touched
);

  // VICTIM
  assign victim[2] = tree[0];
  assign victim[1] = tree[0] ? tree[2] : tree[1];
  assign victim[0] = tree[3 + {victim[2], victim[1]}];

  // TOUCH
  always_comb begin
    touched = tree;
    touched[0] = !touch_way[2];
    if (touch_way[2]) begin
      touched[2] = !touch_way[1];
    end else begin
      touched[1] = !touch_way[1];
    end
    touched[3 + touch_way[2:1]] = !touch_way[0];
  end

endmodule
