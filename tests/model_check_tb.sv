// Reference model against the typed-in cases
module model_check_tb;
  import sunflower_model::*;

  string case_file;
  string field[$];
  int handle;
  int line_number;
  int cases;
  int errors;

  function automatic void split(string line);
    string word;
    field.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == 8'd13) begin
        if (word.len() > 0)
          field.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      field.push_back(word);
  endfunction

  function automatic int number(int index);
    int value;
    value = 0;
    if (index >= field.size() || $sscanf(field[index], "%d", value) != 1) begin
      errors++;
      $display("BENCH FAIL %s line %0d: field %0d is not a number", case_file, line_number, index);
    end
    return value;
  endfunction

  function automatic logic [15:0] word16(int index);
    logic [15:0] value;
    value = '0;
    if (index >= field.size() || $sscanf(field[index], "%h", value) != 1) begin
      errors++;
      $display("BENCH FAIL %s line %0d: field %0d is not hexadecimal", case_file, line_number, index);
    end
    return value;
  endfunction

  function automatic void compare(string what, longint got, longint expected);
    cases++;
    if (got != expected) begin
      errors++;
      $display("BENCH FAIL %s line %0d: %s gives %0d, expected %0d", case_file, line_number, what, got, expected);
    end
  endfunction

  // Pattern block of the case file
  function automatic block_reference pattern_block();
    block_reference block;
    block = new();
    for (int p = 0; p < PIXELS; p++)
      for (int b = 0; b < BANDS; b++)
        block.sample[p][b] = 16'(7919 * p + 104729 * b + 31 * p * b);
    for (int k = 0; k < VECTORS; k++)
      for (int b = 0; b < BANDS; b++)
        block.eigen[k][b] = 16'(2731 * (16 * k + b) + 12345);
    block.compute();
    return block;
  endfunction

  function automatic void mean_case();
    longint sum;
    sum = longint'(number(1)) * number(2) + longint'(number(3)) * (PIXELS - number(2));
    compare("mean", longint'(block_mean(sum)), number(4));
  endfunction

  function automatic void gain_case();
    compare("gain", longint'(gain_correct(wide_t'(number(1)))), number(2));
  endfunction

  function automatic void vectoring_case();
    entry_t new_diagonal;
    directions_t directions;
    vectoring(entry_t'(number(1)), entry_t'(number(2)), new_diagonal, directions);
    compare("vectoring directions", longint'(directions), longint'(word16(3)));
    compare("vectoring result", longint'(new_diagonal), number(4));
  endfunction

  function automatic void rotation_case();
    entry_t new_entry;
    entry_t new_x;
    rotation(entry_t'(number(1)), entry_t'(number(2)), word16(3), new_entry, new_x);
    compare("rotation entry", longint'(new_entry), number(4));
    compare("rotation x", longint'(new_x), number(5));
  endfunction

  function automatic void score_case();
    centered_t centered[BANDS];
    coefficient_t coefficient[BANDS];
    for (int b = 0; b < BANDS; b++) begin
      centered[b] = centered_t'(number(2 + b));
      coefficient[b] = coefficient_t'(number(2 + BANDS + b));
    end
    compare("score", longint'(score(centered, coefficient)), number(1));
  endfunction

  function automatic void block_case(block_reference block);
    if (field[0] == "block_mean")
      compare("block mean", longint'(block.mean[number(1)]), number(2));
    else if (field[0] == "block_factor")
      compare("block factor", longint'(block.factor[number(1)][number(2)]), number(3));
    else
      compare("block score", longint'($signed(block.score_words[VECTORS * number(1) + number(2)])), number(3));
  endfunction

  initial begin
    block_reference block;
    string line;

    cases = 0;
    errors = 0;
    line_number = 0;
    if (!$value$plusargs("cases=%s", case_file))
      case_file = "tests/cases/model_cases.txt";
    handle = $fopen(case_file, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", case_file);
      $error("case file missing");
      $finish;
    end
    block = pattern_block();

    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      line_number++;
      split(line);
      if (field.size() == 0 || field[0][0] == "#")
        continue;
      case (field[0])
        "mean": mean_case();
        "gain": gain_case();
        "vectoring": vectoring_case();
        "rotation": rotation_case();
        "score": score_case();
        "block_mean", "block_factor", "block_score": block_case(block);
        default: begin
          errors++;
          $display("BENCH FAIL %s line %0d: unknown case %s", case_file, line_number, field[0]);
        end
      endcase
    end
    $fclose(handle);

    // An empty or truncated file must not pass.
    if (cases < 40) begin
      errors++;
      $display("BENCH FAIL only %0d comparisons read from %s", cases, case_file);
    end
    $display("%0d comparisons, %0d errors", cases, errors);
    if (errors != 0)
      $error("model check failed");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
