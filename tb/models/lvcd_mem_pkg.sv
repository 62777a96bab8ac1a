package lvcd_mem_pkg;

  // contents of every macro, by macro number, as the models hold them
  logic [127:0] column_mem [4][256];
  logic [255:0] queue_mem [8][64];

  // write counts, so that the bench can tell when a word has landed
  int unsigned column_writes [4];
  int unsigned queue_writes [8];

  // address of each column macro's last write, and the clock edges that reach each queue macro
  logic [7:0] column_write_address [4];
  int unsigned queue_clocks [8];

  // every access of each queue macro, numbered, with the clock edge, direction and address of the last one
  int unsigned queue_accesses [8];
  int unsigned queue_access_edge [8];
  logic queue_access_write [8];
  logic [5:0] queue_access_address [8];

  // macro number from an instance path: the digits after the last "[" that follows key
  function automatic int index_from_path(string path, string key);
    int position;
    int value;
    position = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
      end
    end
    if (position < 0) begin
      return -1;
    end
    while (position < path.len() && (path[position] < "0" || path[position] > "9")) begin
      position++;
    end
    value = 0;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = value * 10 + (path[position] - "0");
      position++;
    end
    return value;
  endfunction

endpackage
