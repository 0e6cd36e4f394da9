# registers 100 and 101 of chain 1 trade places, each with its own scan input net
/^chain / {chain = $2}
chain == 1 && $1 == "register" && $2 == 100 {held = $0; next}
chain == 1 && $1 == "register" && $2 == 101 {
  split(held, first)
  print "  register 100 " $3 " scan_input " $5 " inverted " $7
  print "  register 101 " first[3] " scan_input " first[5] " inverted " first[7]
  next
}
{print}
