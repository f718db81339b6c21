package rast_sim_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 8;

  int unsigned merges [TILES];
  int unsigned clears [TILES];
  int unsigned stray_writes;
  realtime merge_times [TILES][$];
  logic [6:0] recent_words [TILES][$];  // word addresses of the latest merges, newest last
  int unsigned repeats [8];             // same word merged again, by distance in the span stream
  realtime repeat_gaps [$];             // time between those merges
  int macro_tile [string];

  // FIFO scoreboard and crossing delays of the fifo_reset run, set only where its scoreboard is bound in
  bit fifo_watch;
  realtime need_delay;                  // on fab_need into the core side
  realtime request_delay;               // on request into the fabric side
  int fifo_read_pointer;
  int unsigned fifo_written;
  int unsigned fifo_loaded;
  int unsigned fifo_stale;

  // The tile number is the first decimal number in the instance path below the design's scope.
  function automatic int tile_of(string instance_path);
    int start;
    int value;
    bit found;
    start = 0;
    for (int k = 0; k + 4 < instance_path.len(); k++)
      if (instance_path.substr(k, k + 4) == ".dut.") begin
        start = k + 5;
        break;
      end
    value = 0;
    found = 1'b0;
    for (int k = start; k < instance_path.len(); k++) begin
      byte character;
      character = instance_path[k];
      if (character >= "0" && character <= "9") begin
        value = value * 10 + (character - "0");
        found = 1'b1;
      end else if (found) begin
        break;
      end
    end
    return (found && value < TILES) ? value : -1;
  endfunction

  // Called by each buffer macro model on every write it performs.
  function automatic void note_write(string instance_path, logic [6:0] addr, logic [63:0] mask,
                                     logic [63:0] data);
    int tile;
    if (!macro_tile.exists(instance_path)) macro_tile[instance_path] = tile_of(instance_path);
    tile = macro_tile[instance_path];
    if (tile < 0) begin
      stray_writes++;
      return;
    end
    if (mask === '1 && data === '0) begin
      clears[tile]++;
    end else if (merge_times[tile].size() == 0 || merge_times[tile][$] != $realtime) begin
      for (int distance = 1; distance <= recent_words[tile].size(); distance++)
        if (recent_words[tile][recent_words[tile].size() - distance] == addr) begin
          repeats[distance]++;
          repeat_gaps.push_back($realtime - merge_times[tile][merge_times[tile].size() - distance]);
          break;
        end
      recent_words[tile].push_back(addr);
      if (recent_words[tile].size() > 7) void'(recent_words[tile].pop_front());
      merges[tile]++;
      merge_times[tile].push_back($realtime);
    end
  endfunction

  function automatic void clear_counts();
    for (int tile = 0; tile < TILES; tile++) begin
      merges[tile] = 0;
      clears[tile] = 0;
      merge_times[tile].delete();
      recent_words[tile].delete();
    end
    foreach (repeats[distance]) repeats[distance] = 0;
    repeat_gaps.delete();
    stray_writes = 0;
  endfunction

  function automatic int macros_of(int tile);
    int count;
    count = 0;
    foreach (macro_tile[path]) if (macro_tile[path] == tile) count++;
    return count;
  endfunction

endpackage
