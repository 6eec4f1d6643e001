# puts the second pin of the pin order ahead of the first
/^#/ || /^pin,/ { print; next }
++row == 1 { held = $0; next }
row == 2 { print; print held; next }
{ print }
