/* ===========================================================================
 * model_error.c: delay and phase generators over a 10 s segment
 * ===========================================================================
 */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

typedef __int128 wide;

/* Wrap a value to a signed field of the given width */
static wide wrap_signed(wide value, int bits)
{
    unsigned __int128 mask = (((unsigned __int128)1) << bits) - 1;
    unsigned __int128 field = ((unsigned __int128)value) & mask;
    if (field >> (bits - 1))
        return (wide)(field | ~mask);
    return (wide)field;
}

static wide wrap_unsigned(wide value, int bits)
{
    unsigned __int128 mask = (((unsigned __int128)1) << bits) - 1;
    return (wide)(((unsigned __int128)value) & mask);
}

static wide parse(const char *text)
{
    wide value = 0;
    int negative = (*text == '-');
    if (negative)
        text++;
    while (*text)
        value = value * 10 + (*text++ - '0');
    return negative ? -value : value;
}

static void print_wide(wide value)
{
    char digits[64];
    int length = 0;
    unsigned __int128 magnitude = value < 0 ? -(unsigned __int128)value : (unsigned __int128)value;
    do {
        digits[length++] = '0' + (int)(magnitude % 10);
        magnitude /= 10;
    } while (magnitude);
    if (value < 0)
        putchar('-');
    while (length)
        putchar(digits[--length]);
}

/* Arguments: steps, then for each generator the kept widths and shifts
 * (p_bits d1_bits d2_bits shift1 shift2 shift3) and the kept start values
 * (p d1 d2 d3). Prints the kept p at the end. */
int main(int argc, char **argv)
{
    if (argc != 12) {
        fprintf(stderr, "usage: model_error steps p_bits d1_bits d2_bits shift1 shift2 shift3 p d1 d2 d3\n");
        return 2;
    }
    long steps = atol(argv[1]);
    int p_bits = atoi(argv[2]);
    int d1_bits = atoi(argv[3]);
    int d2_bits = atoi(argv[4]);
    int shift1 = atoi(argv[5]);
    int shift2 = atoi(argv[6]);
    int shift3 = atoi(argv[7]);
    wide p = parse(argv[8]);
    wide d1 = parse(argv[9]);
    wide d2 = parse(argv[10]);
    wide d3 = parse(argv[11]);

    for (long step = 0; step < steps; step++) {
        wide p_next = wrap_unsigned(p + (d1 >> shift1), p_bits);
        wide d1_next = wrap_signed(d1 + (d2 >> shift2), d1_bits);
        wide d2_next = wrap_signed(d2 + (d3 >> shift3), d2_bits);
        p = p_next;
        d1 = d1_next;
        d2 = d2_next;
    }
    print_wide(p);
    putchar('\n');
    return 0;
}
