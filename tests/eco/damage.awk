# Usage: awk -v every=N [-v tree=1] -f damage.awk BASE.def > DAMAGED.def
# Moves every Nth logic cell by one site. With tree=1 it also resizes one
# clock buffer, moves one clock gate, removes one tie cell and adds a buffer
# in its place. What was changed goes to standard error.
function note(text) { print text > "/dev/stderr" }

function shift_x(line,    count, field, i) {
  count = split(line, field, " ")
  for (i = 1; i <= count; i++) {
    if (field[i] == "PLACED" || field[i] == "FIXED") {
      field[i + 2] += 480
      break
    }
  }
  line = "   "
  for (i = 1; i <= count; i++) line = line " " field[i]
  return line
}

/^COMPONENTS / { inside = 1; print; next }
/^END COMPONENTS/ {
  inside = 0
  if (tree) {
    print added_line
    note("added eco_test_added")
  }
  note("moved cells: " moved)
  print
  next
}

inside && $1 == "-" {
  name = $2
  master = $3
  if (tree && master ~ /^sg13g2_tie(hi|lo)$/ && name ~ /^[A-Za-z0-9_.]+$/ && removed == "") {
    removed = name
    added_line = $0
    sub(/- [^ ]+ sg13g2_tie(hi|lo)/, "- eco_test_added sg13g2_buf_1", added_line)
    note("removed " name)
    next
  }
  if (tree && master == "sg13g2_buf_2" && name ~ /^clkbuf_/ && resized == "") {
    resized = name
    sub(/ sg13g2_buf_2 /, " sg13g2_buf_4 ")
    note("resized clock buffer " name)
    print
    next
  }
  if (tree && master == "sg13g2_slgcp_1" && gate == "") {
    gate = name
    note("moved clock gate " name)
    print shift_x($0)
    next
  }
  if (master ~ /^sg13g2_(fill|decap|buf|inv|dlygate|s?lgcp|antenna)/ || master ~ /^RM_/) { print; next }
  eligible++
  if (eligible % every == 0) {
    moved++
    print shift_x($0)
    next
  }
  print
  next
}

# nets lose their pin on the removed tie cell
tree && removed != "" {
  for (pin_index = 0; pin_index < 2; pin_index++) {
    target = "( " removed (pin_index ? " L_LO )" : " L_HI )")
    at = index($0, target)
    if (at) $0 = substr($0, 1, at - 1) substr($0, at + length(target) + 1)
  }
}

{ print }
