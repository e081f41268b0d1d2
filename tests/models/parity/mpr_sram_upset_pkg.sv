// SRAM model census and planted upsets

package mpr_sram_upset_pkg;

  // macro kinds
  typedef enum int {
    MACRO_BANK,
    MACRO_STAGING,
    MACRO_PARITY
  } macro_t;

  // When a planted upset fires
  typedef enum int {
    ON_WRITE,
    ON_READ
  } trigger_t;

  // An upset fires at the first access of its trigger whose word matches value under compare in a
  // macro that matches kind, part and index (-1 matches any). Writes are matched on the written word
  // and reads on the stored one. A staging parity macro is matched on the beat stored at the same
  // address of its staging macro. The flip inverts mask in the stored word.
  typedef struct {
    string        name;
    macro_t       kind;
    int           part;
    int           index;
    trigger_t     trigger;
    logic [255:0] compare;
    logic [255:0] value;
    logic [255:0] mask;
  } upset_t;

  typedef struct {
    string  name;
    string  location;
    int     address;
    longint time_ps;
  } fired_t;

  upset_t upsets [$];
  fired_t fired [$];

  // census
  int macros_256x34 = 0;
  int macros_256x32 = 0;
  int macros_256x256 = 0;
  int banks_256x32 = 0;
  string census_paths [$];

  // staging contents, mirrored for the parity macros beside them
  logic [255:0] staging_words [2][256];

  function automatic void plant(upset_t upset);
    upsets.push_back(upset);
  endfunction

  function automatic int fired_count(string name);
    int count;
    count = 0;
    foreach (fired[i]) begin
      if (fired[i].name == name) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void clear();
    upsets.delete();
    fired.delete();
  endfunction

  // Find a number in a hierarchical path after a key, or -1
  function automatic int path_number(string path, string key);
    int value;
    int position;
    position = -1;
    for (int index = 0; index + key.len() <= path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) begin
        position = index + key.len();
      end
    end
    if (position < 0 || position >= path.len()) begin
      return -1;
    end
    value = 0;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = 10 * value + int'(path[position] - "0");
      position++;
    end
    return value;
  endfunction

  function automatic bit path_has(string path, string key);
    for (int index = 0; index + key.len() <= path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Take the first upset that matches an access, and return its mask
  function automatic logic [255:0] take(macro_t kind, int part, int index, trigger_t trigger,
                                        logic [255:0] word, string location, int address);
    for (int position = 0; position < upsets.size(); position++) begin
      upset_t upset;
      upset = upsets[position];
      if (upset.kind == kind && upset.trigger == trigger
          && (upset.part < 0 || upset.part == part) && (upset.index < 0 || upset.index == index)
          && ((word ^ upset.value) & upset.compare) == '0) begin
        fired_t record;
        record.name = upset.name;
        record.location = location;
        record.address = address;
        record.time_ps = longint'($realtime * 1000.0);
        fired.push_back(record);
        upsets.delete(position);
        $display("upset %s planted in %s at word %0d", upset.name, location, address);
        return upset.mask;
      end
    end
    return '0;
  endfunction

endpackage
