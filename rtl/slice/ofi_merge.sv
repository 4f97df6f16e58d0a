module ofi_merge (
  input  logic [127:0] list_a,
  input  logic [7:0]   edge_cost,
  input  logic [8:0]   limit_a,
  input  logic [127:0] list_b,
  input  logic [79:0]  bound_b,
  output logic [127:0] list_out
);

  logic [15:0] entry_a [8];
  logic [15:0] entry_b [8];
  logic [7:0]  valid_a;
  logic [7:0]  valid_b;
  logic [7:0]  less [8];
  logic [7:0]  same [8];
  logic [7:0]  drop_a;
  logic [7:0]  drop_b;
  logic [7:0]  keep_a;
  logic [7:0]  keep_b;
  logic [3:0]  rank_a [8];
  logic [3:0]  rank_b [8];
  logic [15:0] slot [8];
  logic [7:0]  filled;

  // saturating add on the a side, its sum needed only as output data; a
  // limit of 0 blocks the a side before the loop register has a value
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      valid_a[i] = limit_a != 9'd0 && {1'b0, list_a[16*i+8 +: 8]} < limit_a;
      entry_a[i] = {list_a[16*i+8 +: 8] + edge_cost, list_a[16*i +: 8]};
      entry_b[i] = list_b[16*i +: 16];
      valid_b[i] = entry_b[i][15:8] != 8'hff;
    end
  end

  // order against the bounds of the b side, and seed index matches
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        less[i][j] = !bound_b[10*j+9]
                   && {1'b0, list_a[16*i +: 16]} < {bound_b[10*j +: 9], list_b[16*j +: 8]};
        same[i][j] = valid_a[i] && valid_b[j] && list_a[16*i +: 8] == list_b[16*j +: 8];
      end
    end
  end

  // duplicate removal, lower cost kept
  always_comb begin
    drop_a = '0;
    drop_b = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        drop_a[i] = drop_a[i] | (same[i][j] & ~less[i][j]);
        drop_b[j] = drop_b[j] | (same[i][j] & less[i][j]);
      end
    end
    keep_a = valid_a & ~drop_a;
    keep_b = valid_b & ~drop_b;
  end

  // output position of every kept entry
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank_a[i] = '0;
      rank_b[i] = '0;
      for (int k = 0; k < 8; k++) begin
        if (k < i) begin
          rank_a[i] = rank_a[i] + {3'b0, keep_a[k]};
          rank_b[i] = rank_b[i] + {3'b0, keep_b[k]};
        end
        rank_a[i] = rank_a[i] + {3'b0, keep_b[k] & ~less[i][k]};
        rank_b[i] = rank_b[i] + {3'b0, keep_a[k] & less[k][i]};
      end
    end
  end

  // an entry at position i of either list never moves up, so slot s only
  // looks at entries 0 to s of each list
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot[s] = '0;
      filled[s] = 1'b0;
      for (int i = 0; i <= s; i++) begin
        if (keep_a[i] && rank_a[i] == 4'(s)) begin
          slot[s] = slot[s] | entry_a[i];
          filled[s] = 1'b1;
        end
        if (keep_b[i] && rank_b[i] == 4'(s)) begin
          slot[s] = slot[s] | entry_b[i];
          filled[s] = 1'b1;
        end
      end
      list_out[16*s +: 16] = filled[s] ? slot[s] : 16'hffff;
    end
  end

endmodule
