module drop_count;
  import vfe_model_pkg::*;

  typedef struct {
    int x;
    int y;
    int z;
  } voxel_t;

  voxel_t tile[$];
  bit     taken[HASH_SLOTS];
  int     offsets;
  int     random_tiles;

  // probe-cap drops of one tile, one point a voxel in list order
  function automatic int drops();
    int lost;
    lost = 0;
    foreach (taken[slot]) begin
      taken[slot] = 1'b0;
    end
    foreach (tile[index]) begin
      int home;
      bit placed;
      home = home_slot(10'(tile[index].x), 10'(tile[index].y), 5'(tile[index].z));
      placed = 1'b0;
      for (int k = 0; k < PROBES && !placed; k++) begin
        if (!taken[(home + k) % HASH_SLOTS]) begin
          taken[(home + k) % HASH_SLOTS] = 1'b1;
          placed = 1'b1;
        end
      end
      if (!placed) begin
        lost++;
      end
    end
    return lost;
  endfunction

  function automatic int pick(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // a plane patch in raster order, the first axis fastest; axes 0, 1, 2 are x, y, z
  function automatic void add_patch(int first_axis, int first_size, int second_axis, int second_size,
                                    int x, int y, int z);
    for (int j = 0; j < second_size; j++) begin
      for (int i = 0; i < first_size; i++) begin
        int coordinate[3];
        coordinate = '{x, y, z};
        coordinate[first_axis] += i;
        coordinate[second_axis] += j;
        tile.push_back('{coordinate[0], coordinate[1], coordinate[2]});
      end
    end
  endfunction

  function automatic void add_box(int size_x, int size_y, int size_z, int x, int y, int z);
    for (int k = 0; k < size_z; k++) begin
      for (int j = 0; j < size_y; j++) begin
        for (int i = 0; i < size_x; i++) begin
          tile.push_back('{x + i, y + j, z + k});
        end
      end
    end
  endfunction

  function automatic int axis_limit(int axis);
    return axis == 2 ? 32 : 1024;
  endfunction

  function automatic void report(string name, int worst, int total, int count);
    $display("shape %s worst %0d mean %0.2f offsets %0d", name, worst, real'(total) / count, count);
  endfunction

  task automatic patch_shape(string name, int first_axis, int first_size, int second_axis, int second_size);
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int origin[3];
      int lost;
      foreach (origin[axis]) begin
        origin[axis] = pick(axis_limit(axis) - (axis == first_axis ? first_size : axis == second_axis ? second_size : 1) + 1);
      end
      tile.delete();
      add_patch(first_axis, first_size, second_axis, second_size, origin[0], origin[1], origin[2]);
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    report(name, worst, total, offsets);
  endtask

  task automatic box_shape(string name, int size_x, int size_y, int size_z);
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int lost;
      tile.delete();
      add_box(size_x, size_y, size_z, pick(1025 - size_x), pick(1025 - size_y), pick(33 - size_z));
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    report(name, worst, total, offsets);
  endtask

  // a wall x = y + c: 16 steps along the diagonal, 16 in z
  task automatic diagonal_shape();
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int x;
      int y;
      int z;
      int lost;
      x = pick(1009);
      y = pick(1009);
      z = pick(17);
      tile.delete();
      for (int k = 0; k < 16; k++) begin
        for (int t = 0; t < 16; t++) begin
          tile.push_back('{x + t, y + t, z + k});
        end
      end
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    report("16x16 diagonal wall", worst, total, offsets);
  endtask

  // ground rising one step in z for every 4 voxels of x
  task automatic sloped_shape();
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int x;
      int y;
      int z;
      int lost;
      x = pick(1009);
      y = pick(1009);
      z = pick(28);
      tile.delete();
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 16; i++) begin
          tile.push_back('{x + i, y + j, z + (x + i) / 4 - x / 4});
        end
      end
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    report("16x16 sloped ground", worst, total, offsets);
  endtask

  // a 16 x 4 wall standing on the edge of a 16 x 12 ground patch
  task automatic wall_on_ground();
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int x;
      int y;
      int z;
      int lost;
      x = pick(1009);
      y = pick(1013);
      z = pick(28);
      tile.delete();
      add_patch(0, 16, 1, 12, x, y, z);
      add_patch(0, 16, 2, 4, x, y + 11, z + 1);
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    report("wall on ground", worst, total, offsets);
  endtask

  function automatic bit known(voxel_t voxel);
    foreach (tile[index]) begin
      if (tile[index] == voxel) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void add_random(int count);
    while (tile.size() < count) begin
      voxel_t voxel;
      voxel = '{pick(1024), pick(1024), pick(32)};
      if (!known(voxel)) begin
        tile.push_back(voxel);
      end
    end
  endfunction

  task automatic patch_and_random();
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int lost;
      tile.delete();
      add_patch(0, 16, 1, 12, pick(1009), pick(1013), pick(32));
      add_random(256);
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    report("16x12 patch and 64 random voxels", worst, total, offsets);
  endtask

  // each random tile on a line of its own, for the paired comparison
  task automatic random_shape();
    for (int run = 0; run < random_tiles; run++) begin
      tile.delete();
      add_random(256);
      $display("random %0d %0d", run, drops());
    end
  endtask

  initial begin
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 1000;
    end
    if (!$value$plusargs("random=%d", random_tiles)) begin
      random_tiles = 2000;
    end
    void'($urandom(20261221));

    patch_shape("16x16 ground", 0, 16, 1, 16);
    patch_shape("16x16 x-z wall", 0, 16, 2, 16);
    patch_shape("16x16 y-z wall", 1, 16, 2, 16);
    box_shape("8x8x4 box", 8, 8, 4);
    box_shape("8x4x8 box", 8, 4, 8);
    box_shape("4x8x8 box", 4, 8, 8);
    patch_shape("32x8 ground", 0, 32, 1, 8);
    patch_shape("8x32 ground", 0, 8, 1, 32);
    patch_shape("64x4 ground", 0, 64, 1, 4);
    patch_shape("4x64 ground", 0, 4, 1, 64);
    patch_shape("32x8 x-z wall", 0, 32, 2, 8);
    patch_shape("8x32 x-z wall", 0, 8, 2, 32);
    patch_shape("64x4 x-z wall", 0, 64, 2, 4);
    patch_shape("32x8 y-z wall", 1, 32, 2, 8);
    patch_shape("8x32 y-z wall", 1, 8, 2, 32);
    patch_shape("64x4 y-z wall", 1, 64, 2, 4);
    diagonal_shape();
    sloped_shape();
    wall_on_ground();
    patch_and_random();
    random_shape();
    $display("drop_count done");
    $finish;
  end
endmodule
