// Slab resolution (R9)
// The entry is the largest near distance of the normal axes and the exit the smallest far
// one. The pair hits when no axis is empty, no normal far plane is behind the origin and the
// entry does not pass the exit, which is tested as every near against every far in parallel.
// A forced pair hits at distance 0, and keep clears the whole result for an empty slot.
module rtu_tile_resolve (
  input  logic [2:0][33:0] product_near,
  input  logic [2:0][33:0] product_far,
  input  logic [5:0][5:0]  scale_coarse,
  input  logic [5:0][7:0]  scale_fine,
  input  logic [5:0]       scale_over,
  input  logic [2:0]       normal,
  input  logic [2:0]       empty,
  input  logic             forced,
  input  logic [17:0]      tag,
  input  logic             keep,
  output logic             result_hit,
  output logic [11:0]      result_distance,
  output logic [17:0]      result_tag
);

  logic [2:0][11:0] near;
  logic [2:0][11:0] far;
  logic [2:0]       far_negative;
  logic [2:0][2:0]  ordered;
  logic [2:0][2:0]  above;
  logic [2:0]       largest;
  logic [2:0][11:0] candidate;
  logic             behind;
  logic             meets;
  logic             hit;
  logic [11:0]      entry;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    rtu_tile_scale u_scale (
      .product      ({product_far[i], product_near[i]}),
      .coarse       ({scale_coarse[2*i+1], scale_coarse[2*i]}),
      .fine         ({scale_fine[2*i+1], scale_fine[2*i]}),
      .over         ({scale_over[2*i+1], scale_over[2*i]}),
      .near         (near[i]),
      .far          (far[i]),
      .far_negative (far_negative[i])
    );
  end

  // every near against every far, and the largest near
  for (genvar i = 0; i < 3; i++) begin : g_near
    for (genvar j = 0; j < 3; j++) begin : g_other
      assign ordered[i][j] = !normal[i] || !normal[j] || (near[i] <= far[j]);
      if (j == i) begin : g_self
        assign above[i][j] = 1'b1;
      end else begin : g_pair
        assign above[i][j] = !normal[j] || (near[i] >= near[j]);
      end
    end

    assign largest[i] = normal[i] && (&above[i]);
  end

  // Ties select more than one axis, and their distances are equal.
  for (genvar i = 0; i < 3; i++) begin : g_candidate
    assign candidate[i] = largest[i] ? near[i] : 12'd0;
  end

  assign entry = candidate[0] | candidate[1] | candidate[2];

  assign behind = |(normal & far_negative);
  assign meets = &ordered;
  assign hit = !(|empty) && !behind && meets;

  // result, cleared for an empty slot
  assign result_hit = keep && (forced || hit);
  assign result_distance = (keep && hit && !forced) ? entry : 12'd0;
  assign result_tag = keep ? tag : 18'd0;

endmodule
