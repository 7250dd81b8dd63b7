// Unit testbench of the arithmetic engine, one client at a time
module engine_unit_tb;
  import ussela_pnt_pkg::*;

  localparam int CLIENTS = 3;
  localparam int GROUP_LIMIT = 64;
  localparam int GRANT_CYCLES = 4;
  localparam int GROUP_CYCLES = 4000;
  localparam int IDLE_CYCLES = 3;
  localparam int RESET_CYCLES = 4;

  logic                          clock = 1'b0;
  logic                          reset = 1'b1;
  logic [CLIENTS-1:0]            request = '0;
  logic [CLIENTS-1:0]            grant;
  logic [CLIENTS-1:0]            issue = '0;
  engine_operation_t [CLIENTS-1:0] operation_in = '0;
  logic                          accepting;
  logic                          result_valid;
  logic [5:0]                    result_destination;
  logic signed [37:0]            result;
  logic                          inverse_valid;
  logic [5:0]                    inverse_destination;
  logic [16:0]                   inverse_mantissa;
  logic [4:0]                    inverse_exponent;

  arithmetic_engine #(
    .CLIENTS (CLIENTS)
  ) engine (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (1'b0),
    .request             (request),
    .grant               (grant),
    .issue               (issue),
    .operation_in        (operation_in),
    .accepting           (accepting),
    .result_valid        (result_valid),
    .result_destination  (result_destination),
    .result              (result),
    .inverse_valid       (inverse_valid),
    .inverse_destination (inverse_destination),
    .inverse_mantissa    (inverse_mantissa),
    .inverse_exponent    (inverse_exponent)
  );

  always #5 clock = ~clock;

  // Vectors, one entry per line of the file
  string           names [$];
  int              groups [$];
  bit              multiplies [$];
  longint          lefts [$];
  longint          rights [$];
  longint          values [$];
  longint          addends [$];
  bit              accumulates [$];
  int              last_passes [$];
  int              shifts [$];
  result_format_t  formats [$];
  bit              chains [$];
  int              chain_sources [$];
  longint          expected_results [$];
  int              expected_exponents [$];
  int              returns [$];
  longint          mantissas [$];
  int              exponents [$];

  int declared = -1;
  int held_cycles = 0;
  int group_cycles = 0;
  int passed = 0;
  int failed = 0;
  int file_errors = 0;

  function automatic bit fits(longint value, int bits);
    return (value >= -(64'sd1 <<< (bits - 1))) && (value < (64'sd1 <<< (bits - 1)));
  endfunction

  function automatic bit format_from_name(string name, output result_format_t format);
    format = FORMAT_RAW;
    case (name)
      "RAW": format = FORMAT_RAW;
      "SIGNED_24": format = FORMAT_SIGNED_24;
      "UNSIGNED_24": format = FORMAT_UNSIGNED_24;
      "GAIN": format = FORMAT_GAIN;
      "UNSIGNED_32": format = FORMAT_UNSIGNED_32;
      "SIGNED_32": format = FORMAT_SIGNED_32;
      "SIGNED_18": format = FORMAT_SIGNED_18;
      "SIGNED_12": format = FORMAT_SIGNED_12;
      "SIGNED_8": format = FORMAT_SIGNED_8;
      "-": format = FORMAT_RAW;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void file_error(int line_number, string message);
    $display("ENGINE_UNIT FAIL vector file line %0d: %s", line_number, message);
    file_errors++;
  endfunction

  // Whitespace-separated words of a line
  function automatic void split_words(string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] inside {" ", "\t", "\n", "\r"}) begin
        if (word.len() != 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(line[position])};
      end
    end
    if (word.len() != 0) begin
      words.push_back(word);
    end
  endfunction

  // Decimal integer, optionally negative, nothing else
  function automatic bit parse_integer(string word, output longint value);
    value = 0;
    if (word.len() == 0 || word.len() > 19) begin
      return 1'b0;
    end
    for (int position = 0; position < word.len(); position++) begin
      if (!(word[position] inside {["0":"9"]}) && !(position == 0 && word[position] == "-" && word.len() > 1)) begin
        return 1'b0;
      end
    end
    return $sscanf(word, "%d", value) == 1;
  endfunction

  // Vector file
  task automatic read_vectors(string path);
    int             file;
    int             line_number;
    int             last_reciprocal;
    string          line;
    string          words [$];
    longint         numbers [14];
    bit             valid;
    result_format_t format;

    file = $fopen(path, "r");
    if (file == 0) begin
      file_error(0, $sformatf("cannot open %s", path));
      return;
    end

    line_number = 0;
    last_reciprocal = -1;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0 || words[0][0] == "#") begin
        continue;
      end

      if (words[0] == "vectors") begin
        if (words.size() != 2 || !parse_integer(words[1], numbers[0]) || numbers[0] < 0 || declared >= 0) begin
          file_error(line_number, "bad vectors line");
        end else begin
          declared = int'(numbers[0]);
        end
        continue;
      end

      // name group kind left right value addend accumulate last_pass shift format chained expected exponent
      valid = (words.size() == 14);
      for (int position = 1; valid && position < 14; position++) begin
        if (position != 2 && position != 10) begin
          valid &= parse_integer(words[position], numbers[position]);
        end
      end
      if (!valid) begin
        file_error(line_number, $sformatf("unparsed line: %s", line));
        continue;
      end

      // Field ranges
      valid = format_from_name(words[10], format);
      valid &= (words[2] == "multiply" && words[10] != "-") || (words[2] == "reciprocal" && words[10] == "-");
      valid &= fits(numbers[3], 38) && fits(numbers[4], 26) && fits(numbers[5], 24) && fits(numbers[6], 41);
      valid &= (numbers[7] inside {0, 1}) && (numbers[11] inside {0, 1});
      valid &= (numbers[8] inside {[0:2]}) && (numbers[9] inside {[0:63]});
      valid &= fits(numbers[12], 38) && (numbers[13] inside {[0:31]});
      if (names.size() == 0) begin
        valid &= (numbers[1] == 0);
      end else begin
        valid &= (numbers[1] == longint'(groups[$])) || (numbers[1] == longint'(groups[$]) + 1);
      end
      valid &= (numbers[11] == 0) || (last_reciprocal >= 0);
      if (!valid) begin
        file_error(line_number, $sformatf("field out of range: %s", line));
        continue;
      end

      names.push_back(words[0]);
      groups.push_back(int'(numbers[1]));
      multiplies.push_back(words[2] == "multiply");
      lefts.push_back(numbers[3]);
      rights.push_back(numbers[4]);
      values.push_back(numbers[5]);
      addends.push_back(numbers[6]);
      accumulates.push_back(numbers[7] == 1);
      last_passes.push_back(int'(numbers[8]));
      shifts.push_back(int'(numbers[9]));
      formats.push_back(format);
      chains.push_back(numbers[11] == 1);
      chain_sources.push_back(last_reciprocal);
      expected_results.push_back(numbers[12]);
      expected_exponents.push_back(int'(numbers[13]));
      returns.push_back(0);
      mantissas.push_back(-1);
      exponents.push_back(-1);
      if (words[2] == "reciprocal") begin
        last_reciprocal = names.size() - 1;
      end
    end
    $fclose(file);

    if (declared < 0) begin
      file_error(line_number, "no vectors line");
    end else if (declared != names.size()) begin
      file_error(line_number, $sformatf("%0d vectors read, the file declares %0d", names.size(), declared));
    end
  endtask

  // Operation of one vector. A chained multiply takes the mantissa of the
  // reciprocal before it and adds its exponent to the shift, as the trackers'
  // gains do.
  function automatic engine_operation_t operation_of(int index, int destination);
    engine_operation_t operation;
    int                source;

    operation = '0;
    operation.multiply = multiplies[index];
    operation.left = 38'(lefts[index]);
    operation.right = 26'(rights[index]);
    operation.value = 24'(values[index]);
    operation.addend = 41'(addends[index]);
    operation.accumulate = accumulates[index];
    operation.last_pass = 2'(last_passes[index]);
    operation.shift = 6'(shifts[index]);
    operation.format = formats[index];
    operation.destination = 6'(destination);
    if (chains[index]) begin
      source = chain_sources[index];
      operation.value = 24'(mantissas[source]);
      operation.shift = 6'(shifts[index] + exponents[source]);
    end
    return operation;
  endfunction

  function automatic void fail_vector(int index, string message);
    $display("ENGINE_UNIT FAIL %s %s", names[index], message);
    failed++;
  endfunction

  // Results of the last edge, by destination
  task automatic collect(int first, int last, int client, ref int waiting);
    int index;

    if (result_valid) begin
      index = first + int'(result_destination);
      if (!grant[client] || index > last || !multiplies[index] || returns[index] != 0) begin
        $display("ENGINE_UNIT FAIL group %0d unexpected result at destination %0d", groups[first], result_destination);
        failed++;
      end else begin
        returns[index]++;
        waiting--;
        if (longint'(result) == expected_results[index]) begin
          passed++;
        end else begin
          fail_vector(index, $sformatf("result %0d expected %0d", result, expected_results[index]));
        end
      end
    end

    if (inverse_valid) begin
      index = first + int'(inverse_destination);
      if (!grant[client] || index > last || multiplies[index] || returns[index] != 0) begin
        $display("ENGINE_UNIT FAIL group %0d unexpected reciprocal at destination %0d", groups[first],
                 inverse_destination);
        failed++;
      end else begin
        returns[index]++;
        waiting--;
        mantissas[index] = longint'(inverse_mantissa);
        exponents[index] = int'(inverse_exponent);
        if (longint'(inverse_mantissa) == expected_results[index]
            && int'(inverse_exponent) == expected_exponents[index]) begin
          passed++;
        end else begin
          fail_vector(index, $sformatf("reciprocal %0d %0d expected %0d %0d", inverse_mantissa, inverse_exponent,
                                       expected_results[index], expected_exponents[index]));
        end
      end
    end
  endtask

  // The other clients issue junk, which the engine must ignore, and while the
  // client holds the engine they also request it at random
  task automatic drive_idle_clients(int client, bit holding);
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != client) begin
        request[c] = holding && 1'($urandom);
        issue[c] = 1'($urandom);
        operation_in[c] = $bits(engine_operation_t)'({$urandom, $urandom, $urandom, $urandom, $urandom});
      end
    end
  endtask

  // One group as one client: request, grant, issue while accepting, results
  task automatic run_group(int first, int last, int client);
    int next;
    int waiting;
    int cycles;

    request[client] = 1'b1;
    cycles = 0;
    while (grant != CLIENTS'(1 << client) && cycles <= GRANT_CYCLES) begin
      drive_idle_clients(client, 1'b0);
      @(negedge clock);
      cycles++;
    end
    if (grant != CLIENTS'(1 << client)) begin
      $display("ENGINE_UNIT FAIL group %0d client %0d grant %b", groups[first], client, grant);
      failed++;
    end

    next = first;
    waiting = last - first + 1;
    cycles = 0;
    while (waiting > 0 && cycles < GROUP_CYCLES) begin
      drive_idle_clients(client, 1'b1);
      issue[client] = 1'b0;
      if (next <= last && !accepting) begin
        held_cycles++;
      end
      if (next <= last && accepting) begin
        if (chains[next] && returns[chain_sources[next]] == 0) begin
          fail_vector(next, "chained before its reciprocal returned");
        end else if (chains[next] && mantissas[chain_sources[next]] != values[next]) begin
          fail_vector(next, $sformatf("chained mantissa %0d, the vector gives %0d", mantissas[chain_sources[next]],
                                      values[next]));
        end
        operation_in[client] = operation_of(next, next - first);
        issue[client] = 1'b1;
        next++;
      end
      @(negedge clock);
      cycles++;
      group_cycles++;
      if (grant != CLIENTS'(1 << client)) begin
        $display("ENGINE_UNIT FAIL group %0d client %0d lost the grant, grant %b", groups[first], client, grant);
        failed++;
      end
      collect(first, last, client, waiting);
    end
    issue[client] = 1'b0;

    for (int index = first; index <= last; index++) begin
      if (returns[index] == 0) begin
        fail_vector(index, $sformatf("no result within %0d cycles", GROUP_CYCLES));
      end
    end

    // Release, then nothing may come back
    request[client] = 1'b0;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      drive_idle_clients(client, 1'b0);
      @(negedge clock);
      if (grant != '0 || result_valid || inverse_valid) begin
        $display("ENGINE_UNIT FAIL group %0d after release grant %b result %b reciprocal %b", groups[first], grant,
                 result_valid, inverse_valid);
        failed++;
      end
    end
  endtask

  initial begin
    string path;
    int    first;
    int    group_count;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ENGINE_UNIT FAIL no +vectors= file given");
      $fatal(1, "engine unit test failed");
    end
    read_vectors(path);
    if (file_errors != 0 || names.size() == 0) begin
      $display("ENGINE_UNIT FAIL vector file %s unusable, %0d errors", path, file_errors);
      $fatal(1, "engine unit test failed");
    end

    void'($urandom(32'd4127));
    repeat (RESET_CYCLES) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);

    // Groups in file order, the clients in turn
    first = 0;
    group_count = 0;
    for (int index = 0; index < names.size(); index++) begin
      if (index == names.size() - 1 || groups[index + 1] != groups[index]) begin
        if (index - first + 1 > GROUP_LIMIT) begin
          $display("ENGINE_UNIT FAIL group %0d holds %0d vectors", groups[index], index - first + 1);
          failed++;
        end else begin
          run_group(first, index, group_count % CLIENTS);
        end
        group_count++;
        first = index + 1;
      end
    end

    $display("engine_unit: %0d groups, %0d cycles holding the engine, %0d of them waiting for accepting", group_count,
             group_cycles, held_cycles);
    if (failed == 0 && passed == declared) begin
      $display("ENGINE_UNIT PASS %0d of %0d", passed, declared);
      $finish;
    end else begin
      $display("ENGINE_UNIT FAIL %0d of %0d passed, %0d failures", passed, declared, failed);
      $fatal(1, "engine unit test failed");
    end
  end

endmodule
