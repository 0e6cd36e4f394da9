# register 500 of chain 2 left out, and the chain's length lowered to match
/^chain / {chain = $2}
chain == 2 && /^chain / {$8 = $8 - 1}
chain == 2 && $1 == "register" && $2 == 500 {next}
chain == 2 && $1 == "register" && $2 > 500 {sub(/register [0-9]+ /, "register " ($2 - 1) " ")}
{print}
