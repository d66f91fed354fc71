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

  typedef enum {PATCH, BOX, DIAGONAL, SLOPED, WALL_ON_GROUND, PATCH_AND_RANDOM} shape_t;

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

  // one tile of a shape at a random offset; sizes are axes and lengths for a
  // patch, and x, y and z lengths for a box
  function automatic void build(shape_t shape, int first, int second, int third, int fourth);
    int x;
    int y;
    int z;
    tile.delete();
    case (shape)
      PATCH: begin
        int origin[3];
        foreach (origin[axis]) begin
          origin[axis] = pick(axis_limit(axis) - (axis == first ? second : axis == third ? fourth : 1) + 1);
        end
        add_patch(first, second, third, fourth, origin[0], origin[1], origin[2]);
      end
      BOX: begin
        x = pick(1025 - first);
        y = pick(1025 - second);
        z = pick(33 - third);
        add_box(first, second, third, x, y, z);
      end

      // a wall x = y + c, 16 steps along the diagonal and 16 in z
      DIAGONAL: begin
        x = pick(1009);
        y = pick(1009);
        z = pick(17);
        for (int k = 0; k < 16; k++) begin
          for (int t = 0; t < 16; t++) begin
            tile.push_back('{x + t, y + t, z + k});
          end
        end
      end

      // ground rising one step in z for every 4 voxels of x
      SLOPED: begin
        x = pick(1009);
        y = pick(1009);
        z = pick(28);
        for (int j = 0; j < 16; j++) begin
          for (int i = 0; i < 16; i++) begin
            tile.push_back('{x + i, y + j, z + (x + i) / 4 - x / 4});
          end
        end
      end

      // a 16 x 4 wall standing on the edge of a 16 x 12 ground patch
      WALL_ON_GROUND: begin
        x = pick(1009);
        y = pick(1013);
        z = pick(28);
        add_patch(0, 16, 1, 12, x, y, z);
        add_patch(0, 16, 2, 4, x, y + 11, z + 1);
      end
      default: begin
        x = pick(1009);
        y = pick(1013);
        z = pick(32);
        add_patch(0, 16, 1, 12, x, y, z);
        add_random(256);
      end
    endcase
  endfunction

  task automatic count(string name, shape_t shape, int first = 0, int second = 0, int third = 0, int fourth = 0);
    int worst;
    int total;
    worst = 0;
    total = 0;
    for (int run = 0; run < offsets; run++) begin
      int lost;
      build(shape, first, second, third, fourth);
      lost = drops();
      total += lost;
      if (lost > worst) begin
        worst = lost;
      end
    end
    $display("shape %s worst %0d mean %0.2f offsets %0d", name, worst, real'(total) / offsets, offsets);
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

    count("16x16 ground", PATCH, 0, 16, 1, 16);
    count("16x16 x-z wall", PATCH, 0, 16, 2, 16);
    count("16x16 y-z wall", PATCH, 1, 16, 2, 16);
    count("8x8x4 box", BOX, 8, 8, 4);
    count("8x4x8 box", BOX, 8, 4, 8);
    count("4x8x8 box", BOX, 4, 8, 8);
    count("32x8 ground", PATCH, 0, 32, 1, 8);
    count("8x32 ground", PATCH, 0, 8, 1, 32);
    count("64x4 ground", PATCH, 0, 64, 1, 4);
    count("4x64 ground", PATCH, 0, 4, 1, 64);
    count("32x8 x-z wall", PATCH, 0, 32, 2, 8);
    count("8x32 x-z wall", PATCH, 0, 8, 2, 32);
    count("64x4 x-z wall", PATCH, 0, 64, 2, 4);
    count("32x8 y-z wall", PATCH, 1, 32, 2, 8);
    count("8x32 y-z wall", PATCH, 1, 8, 2, 32);
    count("64x4 y-z wall", PATCH, 1, 64, 2, 4);
    count("16x16 diagonal wall", DIAGONAL);
    count("16x16 sloped ground", SLOPED);
    count("wall on ground", WALL_ON_GROUND);
    count("16x12 patch and 64 random voxels", PATCH_AND_RANDOM);
    random_shape();
    $display("drop_count done");
    $finish;
  end
endmodule
