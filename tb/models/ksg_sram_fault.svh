// Fault injection for the macro models: +sram_fault=TEXT makes every model
// whose instance path contains TEXT hold bit 0 of word 5 at 1.
function automatic bit sram_fault_here(input string path);
  string wanted;
  if (!$value$plusargs("sram_fault=%s", wanted)) return 0;
  if (wanted.len() == 0 || wanted.len() > path.len()) return 0;
  for (int start = 0; start + wanted.len() <= path.len(); start++) begin
    if (path.substr(start, start + wanted.len() - 1) == wanted) return 1;
  end
  return 0;
endfunction
