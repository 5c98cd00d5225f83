# The lane's 4_1_cts log with its hold buffer count one over the DEF's
!done && match($0, /Inserted [0-9]+ hold buffers/) {
  count = substr($0, RSTART + 9, RLENGTH - 22)
  $0 = substr($0, 1, RSTART - 1) "Inserted " count + 1 " hold buffers" substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
END { exit !done }
