# The lane's 4_1_cts log with its setup repair inserting 1,000 buffers more,
# far past what the removals and the rebuilt cones after it can take back
!done && match($0, /Inserted [0-9]+ buffers\.$/) {
  count = substr($0, RSTART + 9, RLENGTH - 18)
  $0 = substr($0, 1, RSTART - 1) "Inserted " count + 1000 " buffers."
  done = 1
}
{ print }
END { exit !done }
